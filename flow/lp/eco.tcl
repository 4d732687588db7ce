# RELEASE 2.1: THE ECO STAGE WITH POWER RECOVERY
# Release 2.0's ECO stage (flow/eco.tcl) with power recovered on the routed wires before the last repairs:
# cells on paths with slack are made smaller or given a higher threshold (FLOW_ECO_RECOVER_POWER, the share
# of such paths in percent), setup is then repaired with FLOW_ECO_SETUP_MARGIN in hand, and hold again with
# 8 ps. The released flows keep flow/eco.tcl unchanged.
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/reports.tcl
read_libraries {slow fast typical}
read_stage route
read_timing 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
extract_for_timing eco_start
report_stage eco_start

# LISTED ENDPOINTS
set hold_pins {}
if {[info exists ::env(FLOW_ECO_HOLD_PINS)] && [file exists $::env(FLOW_ECO_HOLD_PINS)]} {
    set channel [open $::env(FLOW_ECO_HOLD_PINS)]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend hold_pins $line
        }
    }
    close $channel
}
puts "eco: [llength $hold_pins] endpoints listed for hold"

# EDITS
# Only new and resized cells may move: the others are locked around legalization.
remove_fillers
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
set before [llength [$block getInsts]]

# The listed pins get a buffer each. The incremental global route takes the changed nets off their wires.
foreach pin $hold_pins {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
}

# POWER RECOVERY ON EXTRACTED WIRES
# Cells on paths with slack are made smaller or given a higher threshold, keeping FLOW_ECO_SETUP_MARGIN of
# setup slack.
set setup_margin [expr {[info exists ::env(FLOW_ECO_SETUP_MARGIN)] && $::env(FLOW_ECO_SETUP_MARGIN) ne "" ?
    $::env(FLOW_ECO_SETUP_MARGIN) : 0}]
if {[info exists ::env(FLOW_ECO_RECOVER_POWER)] && $::env(FLOW_ECO_RECOVER_POWER) ne ""} {
    repair_timing -recover_power $::env(FLOW_ECO_RECOVER_POWER) -setup_margin $setup_margin
    report_stage eco_recovered
}

# SETUP ON EXTRACTED WIRES
# Setup is repaired on the routed wires with FLOW_ECO_SETUP_MARGIN in hand, before the hold repair, so the
# hold buffers are placed once, on the final sizes.
if {[info exists ::env(FLOW_ECO_SETUP_MARGIN)] && $::env(FLOW_ECO_SETUP_MARGIN) ne ""} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}

# HOLD ON EXTRACTED WIRES
# The routing stage repairs hold on global routes, and detailed routing took up to 4 ps of that back at the
# fast corner. Hold is repaired again on the routed wires with 8 ps in hand, so that every mode keeps at least
# 5 ps at sign-off.
repair_timing -hold -hold_margin 8

# TEST MODE TREE
# test_mode reaches the RAM wrappers through a tree of buffers and inverters that placement builds. Under case
# analysis its nets carry no slew, and in release 2.1's first layout the repair below, with the case analysis
# lifted in every mode at once, left 30 pins of that tree at up to 383 ps at SS (limit 320), which a session
# with the slow corner alone shows (record W09). Every buffer and inverter of the tree smaller than x4 takes
# the x4 cell of its threshold before that repair, and may move when the placement is legalized.
set upsized {}
foreach inst [port_tree test_mode] {
    if {[regexp {^(BUF|INV)x([0-9]+)[a-z]*_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind size suffix]
        && $size < 4} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}x4_$suffix]
        dict set upsized [$inst getName] 1
    }
}
puts "eco: [dict size $upsized] buffers and inverters of the test mode tree upsized to x4"

# SLEWS
# The test controls' nets carry no slew under case analysis, so slews are repaired with it lifted.
repair_slews -slew_margin 10
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added"

foreach inst $placed {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $upsized [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $placed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

# ROUTE
filler_placement [get_fill_cells]
global_connect
detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
check_placement -verbose
report_flow_checks eco

# The database and DEF are written before extraction, which drops the router's patches.
write_stage eco

extract_for_timing eco
report_stage eco
report_gate_enables eco
report_trunk eco
