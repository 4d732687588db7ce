# DESCRIPTOR EGRESS
set descriptor_outputs [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 333 $descriptor_outputs
set_output_delay {*}$core_outside -min 0 $descriptor_outputs
set_input_delay {*}$core_outside -max 333 [get_ports desc_ready]
set_input_delay {*}$core_outside -min 0 [get_ports desc_ready]
