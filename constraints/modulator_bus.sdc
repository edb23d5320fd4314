# SAMPLES IN
set_input_delay {*}$core_outside -max $bus_input_delay [get_ports {in_valid in_data[*] in_bin[*] in_superframe}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {in_valid in_data[*] in_bin[*] in_superframe}]

# CREDITS OUT
set_output_delay {*}$core_outside -max $credit_output_delay [get_ports {in_credit[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {in_credit[*]}]
