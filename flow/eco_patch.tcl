source [file dirname [info script]]/setup.tcl
read_libraries {slow fast typical}
read_db $::env(FLOW_ECO_START)
read_timing 1
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
extract_for_timing patch_start
report_stage patch_start

proc lock_cells {cells status} {
    foreach inst $cells {
        $inst setPlacementStatus $status
    }
}

# PATCH
remove_fillers
set filled_count [llength [$block getInsts]]
global_route -start_incremental
source $::env(FLOW_ECO_PATCH)
set added [expr {[llength [$block getInsts]] - $filled_count}]

# The old cones' cells must drive nothing once the registers' D pins are taken off.
foreach name $eco_removed {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    error "eco: $name still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
                }
            }
            if {[llength [$net getBTerms]]} {
                error "eco: $name still drives a port"
            }
        }
        lappend eco_touched_nets [$net getName]
    }
    odb::dbInst_destroy $inst
}

# Nets left with no pin are removed, and the changed ones lose their wires for the router.
set removed_nets 0
set rewired_nets 0
foreach name [lsort -unique $eco_touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr removed_nets
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rewired_nets
}
puts "eco: patch added $added cells, removed [llength $eco_removed] cells and $removed_nets nets, rewired $rewired_nets nets"

# PLACEMENT OF THE PATCH
# Only the patch's cells may move. Every other placed cell is locked around legalization.
set patch_cells {}
set start_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[string match *.eco_cell_* [$inst getName]]} {
        lappend patch_cells $inst
        set planned([$inst getName]) [$inst getLocation]
    } else {
        lappend start_cells $inst
    }
}
lock_cells $start_cells LOCKED
detailed_placement
lock_cells $start_cells PLACED
set worst 0.0
foreach inst $patch_cells {
    lassign $planned([$inst getName]) x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "eco: %d patch cells legalized, farthest %.2f um from its planned place" [llength $patch_cells] $worst]
global_route -end_incremental
detailed_route -output_drc $report_dir/patch_drc.rpt -verbose 1

# The router's patches are written with the database, before extraction drops them.
write_stage patch
