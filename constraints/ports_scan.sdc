# SCAN
# Outside shift mode the scan ports get the share of the period (2 ns of 5) that they have in shift mode.
set scan_budget [expr {round(0.4 * $clk_period)}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
