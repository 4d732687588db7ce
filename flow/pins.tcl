# Pins are fixed by edge and order; place_pin snaps each onto the edge and a free track of its layer.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

proc place_pin_row {names layer edge start step} {
    set position $start
    foreach name $names {
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $::die_height] }
            west  { set location [list 0 $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# SOUTH: PAGE INGRESS
# Bit i of all eight words of a line lie together, so each serializer multiplexer takes its inputs from one spot.
# The data group is centred on the spine, the handshake, type and tag lie just west of it.
set ingress_data {}
for {set bit 0} {$bit < 64} {incr bit} {
    for {set word 0} {$word < 8} {incr word} {
        lappend ingress_data "ingress_data\[[expr {64 * $word + $bit}]\]"
    }
}
set ingress_control {ingress_valid ingress_ready ingress_type[1] ingress_type[0]}
for {set bit 15} {$bit >= 0} {incr bit -1} {
    lappend ingress_control "ingress_tag\[$bit\]"
}
set south_pitch 0.096
set data_start [expr {$center_x - $south_pitch * [llength $ingress_data] / 2.0}]
place_pin_row $ingress_data M5 south $data_start $south_pitch
set control_start [expr {$data_start - $south_pitch * ([llength $ingress_control] + 4)}]
place_pin_row $ingress_control M5 south $control_start $south_pitch

# NORTH: DESCRIPTOR WEST OF THE CENTRE, FREE RETURN EAST OF IT
set north_pitch 0.192
set descriptor {desc_valid desc_ready}
for {set bit 0} {$bit < 128} {incr bit} {
    lappend descriptor "desc_data\[$bit\]"
}
place_pin_row $descriptor M5 north [expr {$center_x - 1.0 - $north_pitch * [llength $descriptor]}] $north_pitch
set free {free_valid free_ready}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend free "free_data\[$bit\]"
}
place_pin_row $free M5 north [expr {$center_x + 1.0}] $north_pitch

# WEST: CLOCK IN THE MIDDLE, TAP ABOVE, SCAN BELOW
set west_pitch 0.48
place_pin_row {clk} M4 west $center_y $west_pitch
place_pin_row {rst_n trst_n tck tms tdi tdo} M4 west [expr {$center_y + 2 * $west_pitch}] $west_pitch
set scan {scan_en test_mode}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row [lreverse $scan] M4 west [expr {$center_y - 2 * $west_pitch - $west_pitch * [llength $scan]}] $west_pitch
