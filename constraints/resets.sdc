# RESET PORTS
set_input_delay {*}$core_outside -max $control_input_delay [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max $control_input_delay [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# ASYNCHRONOUS ASSERTION
# Both resets assert at any time and are released through their own synchronizer (or by the
# tester in scan mode), so their paths carry only a delay bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
