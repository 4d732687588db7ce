source [file dirname [info script]]/setup.tcl
read_libraries {slow fast typical}
read_stage cts
read_timing 1
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# LAYERS
# Signals on M2 to M7 and clocks from M4 up. The reserved M7 tracks are obstructions in the database, so the
# router keeps off them.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
reread_constraints

# REPAIR ON GLOBAL ROUTES
# Slews keep 10% of their limit in hand, because extraction after detailed routing read up to 2% more. Hold
# is repaired with 8 ps in hand, because detailed routing and the sign-off extraction took up to 5 ps of it at
# the fast corner.
global_route -start_incremental
repair_design -slew_margin 10 {*}[tool_option repair_design]
repair_timing -setup -setup_margin 3
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage groute
write_db $::env(FLOW_BUILD)/groute.odb

# FILLERS
# Every row is filled before detailed routing, decaps where they fit. Each threshold flavour needs fillers of
# its own, because the implant layers differ. The pin bands' partial blockages only steered placement: the
# filler skips them, which left the short rows between the two bitmap macros with n-well islands that no tap
# reached, so they go first.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement [get_fill_cells]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# CHECKS
# The technology LEF has no antenna rules, so the antenna count is expected to be zero.
drt::check_drc -output_file $report_dir/route_check_drc.rpt
report_flow_checks route

# The database and DEF are written before extraction, which drops the router's patches.
write_stage route

# TIMING ON EXTRACTED WIRES
extract_for_timing route
report_clock_tree route
report_port_registers route
report_stage route
