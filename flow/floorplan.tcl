source [file dirname [info script]]/setup.tcl
read_libraries slow
read_physical
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_timing

# OUTLINE
# The core holds the macros and the cells at 64% and is twice as wide as it is tall. Flops count at the area
# of their scan twins, and the cells grow by a share for repair and taps before placement ends.
set utilization 0.64
set aspect 0.5
set growth [expr {[info exists ::env(FLOW_CELL_GROWTH)] ? $::env(FLOW_CELL_GROWTH) : 1.05}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($macro_area + $cell_area * $growth) / $utilization}]

# Width in steps of 1.728 um (sites and three M7 tracks), height in steps of 2.16 um (rows and M4 tracks).
# FLOW_CORE_SIZE fixes the outline once the RTL is frozen.
if {[info exists ::env(FLOW_CORE_SIZE)] && $::env(FLOW_CORE_SIZE) ne ""} {
    lassign $::env(FLOW_CORE_SIZE) core_width core_height
} else {
    set core_width [expr {1.728 * round(sqrt($core_area / $aspect) / 1.728)}]
    set core_height [expr {2.16 * round($core_width * $aspect / 2.16)}]
}
set margin_x 1.728
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2 (scan, x%.2f), core %.3f x %.3f um, die %.3f x %.3f um" \
    $macro_area $cell_area $growth $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# LAYOUT OF THE BLOCK
set script_dir [file dirname [info script]]
source $script_dir/pins.tcl
source $script_dir/macros.tcl

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

source $script_dir/pdn.tcl
source $script_dir/scan_swap.tcl
global_connect

report_design_area
write_db $::env(FLOW_BUILD)/floorplan.odb
