# SAMPLES OUT
set_output_delay {*}$core_outside -max $dac_output_delay [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {out_valid out_data[*]}]
