# CLOCKS
source constraints/level.sdc
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# MODE
# Scan shift: the shift enable is high and the test mode bypasses the reset synchronizers,
# so the tester drives every reset directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets released while it shifts, since a reset would clear the chains.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

source constraints/clocks.sdc
source constraints/electrical.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set bus_input_delay 10.0
set credit_output_delay 10.0
set dac_output_delay 10.0
set ring_port_delay 10.0
set control_input_delay 10.0
set scan_input_delay 10.0
set scan_output_delay 10.0

source constraints/modulator_bus.sdc
source constraints/dac_bus.sdc
source constraints/ring.sdc
source constraints/resets.sdc
source constraints/scan.sdc
source constraints/crossings.sdc
