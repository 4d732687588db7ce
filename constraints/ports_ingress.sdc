# PAGE INGRESS
set ingress_inputs [get_ports {ingress_valid ingress_data[*] ingress_tag[*] ingress_type[*]}]
set_input_delay {*}$core_outside -max 267 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 267 [get_ports ingress_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ingress_ready]
