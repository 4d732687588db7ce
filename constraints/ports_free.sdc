# FREE RETURN
set free_inputs [get_ports {free_valid free_data[*]}]
set_input_delay {*}$core_outside -max 300 $free_inputs
set_input_delay {*}$core_outside -min 0 $free_inputs
set_output_delay {*}$core_outside -max 300 [get_ports free_ready]
set_output_delay {*}$core_outside -min 0 [get_ports free_ready]
