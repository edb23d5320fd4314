# CLOCKS
source constraints/level.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# MODE
# Functional mode: the shift enable and the test mode are held low, so the scan muxes pass
# functional data and the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/clocks.sdc
source constraints/electrical.sdc

# PORT BUDGETS
# The ECO revision's bus budgets. The credit return keeps the modulator's output budget.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set bus_input_delay 4.2
set credit_output_delay 3.3
set dac_output_delay 3.8
set ring_port_delay 16.0
set control_input_delay 3.3
set scan_input_delay 3.3
set scan_output_delay 3.0

source constraints/modulator_bus.sdc
source constraints/dac_bus.sdc
source constraints/ring.sdc
source constraints/resets.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
