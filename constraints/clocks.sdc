# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
