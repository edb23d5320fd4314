# SERIAL RING
set_input_delay {*}$ring_outside -max $ring_port_delay [get_ports {ring_in_data ring_in_frame}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_data ring_in_frame}]
set_output_delay {*}$ring_outside -max $ring_port_delay [get_ports {ring_out_data ring_out_frame}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_data ring_out_frame}]
