# TEST ACCESS PORT
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]
