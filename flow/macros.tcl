# Lanes 0-3 stand in columns west of the spine and lanes 4-7 east of it, each column a macro stack and a logic
# strip. The bitmap macros sit at the spine's north end. Every macro turns its pin edge (the left edge of the
# LEF) towards the logic that it serves: MY puts the pins on the east side, R0 keeps them on the west side.
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]

# Lower-left corners go on a grid of 0.432 um in x (sites, M3 and M5 tracks) and 2.16 um in y (rows and the
# M4 tracks of the macro pins).
proc snap {value step direction} {
    set steps [expr {$value / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [expr {$step * $steps}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros match $pattern"
    }
    return [lindex $found 0]
}

# The pin edge of a mirrored macro falls 32 nm past an M5 track. Unmirrored, the pins would lie on the tracks,
# where the router drops a via on each pin and the stacks of neighbouring pins collide, so those macros move
# 16 nm west to put their pins between two tracks too.
proc track_offset {orientation} {
    return [expr {$orientation eq "R0" ? -0.016 : 0.0}]
}

# COLUMNS AND SPINE
set west_strip 6.0
set east_margin 1.7
set spine_width 44.0
set lanes 8
set column_width [expr {($core_width - $west_strip - $east_margin - $spine_width) / $lanes}]
set spine_llx [expr {$core_llx + $west_strip + $lanes / 2 * $column_width}]
set spine_urx [expr {$spine_llx + $spine_width}]
set south_band 12.0
set macro_gap 0.5
puts [format "macros: columns %.2f um, spine %.2f to %.2f um" $column_width $spine_llx $spine_urx]

# LANE STACKS
# From the south band up: u_buffer_1, u_buffer_0, then the hash table nearest the north edge.
set placed {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set stack {}
    foreach unit {buffer_1 buffer_0 hash_table} {
        lappend stack [find_macro "^gen_lane\\\[$lane\\\]\\.u_lane\\.(.*\\.)?u_${unit}\\.u_macro\$"]
    }
    set macro_width [expr {[[[lindex $stack 0] getMaster] getWidth] / double($dbu)}]
    if {$lane < $lanes / 2} {
        set x [snap [expr {$core_llx + $west_strip + $lane * $column_width}] 0.432 up]
        set orientation MY
    } else {
        set column_urx [expr {$spine_urx + ($lane - $lanes / 2 + 1) * $column_width}]
        set x [snap [expr {$column_urx - $macro_width}] 0.432 down]
        set orientation R0
    }
    set x [expr {$x + [track_offset $orientation]}]
    set y [snap [expr {$core_lly + $south_band}] 2.16 up]
    foreach inst $stack {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend placed $inst
        set y [snap [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $macro_gap}] 2.16 up]
    }
    if {$y - 2.16 > $core_ury} {
        error "macros: lane $lane stack ends above the core"
    }
}

# BITMAPS
# The two bitmaps face each other across the allocator channel in the middle of the spine.
foreach unit {0 1} orientation {MY R0} {
    set inst [find_macro "^u_allocator\\.(.*\\.)?u_bitmap_${unit}\\.u_macro\$"]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$unit == 0 ? [snap $spine_llx 0.432 up] : [snap [expr {$spine_urx - $width}] 0.432 down]}]
    set x [expr {$x + [track_offset $orientation]}]
    set y [snap [expr {$core_ury - $macro_gap - $height}] 2.16 down]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

# KEEP-OUTS
# Rows stop 1 um short of every macro (the halo, cut with the taps). In a 3 um band beyond the pin edge the
# density is held to 60%, so that the pins keep room for routes and hold buffers. The band starts two end-cap
# widths out, because the caps sit where the cut rows snap to the sites and may not lie under a blockage.
set halo 1.0
set pin_band 3.0
set endcap [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth] / double($dbu)}]
foreach inst $placed {
    set box [$inst getBBox]
    set lly [expr {[$box yMin] / double($dbu)}]
    set ury [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {[$box xMax] / double($dbu) + $halo + 2 * $endcap}]
        create_blockage -region [list $edge $lly [expr {$edge + $pin_band}] $ury] -max_density 60
    } else {
        set edge [expr {[$box xMin] / double($dbu) - $halo - 2 * $endcap}]
        create_blockage -region [list [expr {$edge - $pin_band}] $lly $edge $ury] -max_density 60
    }
}
