source [file dirname [info script]]/setup.tcl
read_libraries {slow fast typical}
read_stage patch
read_timing 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
extract_for_timing patch
report_stage patch

# TOOL OPTIONS
# Options of the layout tool of the day that keep the repairs off the released cells' places and the clock
# tree, where it has them.
set eco_options [dict create setup {} hold {}]
set eco_hooks [file join [file dirname [file normalize [info script]]] .. tools eco_hooks.tcl]
if {[file exists $eco_hooks]} {
    source $eco_hooks
}

# RELEASED CELLS
# Repair may buffer any net and size the patch's cells, but leaves every other cell as it is. Those cells
# are locked for the whole stage: the buffering of released nets shifted 49 of them by a site or two to make
# room, and slew repair one, when they were locked only around legalization.
set released {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *.eco_cell_* [$inst getName]]} {
        lappend released $inst
    }
}
set released_names [lmap inst $released { $inst getName }]
set_dont_touch [get_cells $released_names]
foreach inst $released {
    $inst setPlacementStatus LOCKED
}
set before [llength [$block getInsts]]

# REPAIR ON EXTRACTED WIRES
# The patch's select nets come from synthesis unbuffered (128 loads), as the release's did before its
# layout repaired them. Hold gets 8 ps in hand, as in the release's ECO stage, so that every mode keeps 5 ps
# at sign-off.
global_route -start_incremental
repair_slews -slew_margin 10
repair_timing -setup -skip_last_gasp {*}[dict get $eco_options setup]

# Where the new cones' loads still slow a released path, buffers may go on released nets. Buffering is the
# only move allowed there.
unset_dont_touch [get_cells $released_names]
repair_timing -setup -skip_last_gasp -sequence buffer
set_dont_touch [get_cells $released_names]

repair_timing -hold -hold_margin 8 {*}[dict get $eco_options hold]
repair_slews -slew_margin 10
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"

unset_dont_touch [get_cells $released_names]
detailed_placement
foreach inst $released {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental

# ROUTE AND FILL
filler_placement [get_fill_cells]
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_placement -verbose
report_flow_checks eco

write_stage eco

extract_for_timing eco
report_stage eco
report_clock_tree eco
report_port_registers eco
