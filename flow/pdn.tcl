# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, a mesh of M8 and M9 fed at the bumps, and M7 between M6 and M8.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The rails are too thin to carry current far, so an M5 strap of each net stands every 2.688 um (56 M5 tracks)
# and no cell is more than 1.34 um of rail from a via stack.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.688 -offset 0.3

# M6 and M8 share their pitch and centre lines, VDD and VSS 2.688 um apart, so each M7 strap that crosses them
# takes the current straight up in one V6 and V7 stack. The M6 straps sit on M6 tracks.
set m6_pitch 5.376
set m6_offset 1.376
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$m6_pitch / 2 - 0.288}] -pitch $m6_pitch \
    -offset $m6_offset -starts_with POWER

# Every third M7 track (0.016 + 0.192 k from the die's edge) belongs to the top level. The M7 straps are
# single-track wires on the two free tracks between, VDD on the first and VSS on the second, and all V6 and V7
# cuts lie on them, so no via pad reaches a reserved track.
set m7_period 0.192
set m7_first_free [expr {0.016 + 0.064}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set m7_offset [expr {fmod($m7_first_free - $core_llx, $m7_period)}]
if {$m7_offset < 0} { set m7_offset [expr {$m7_offset + $m7_period}] }
# The straps run to the die's edge: trimmed at the outermost M8 strap, they ended flush with its edge, and the
# V7 cuts there lacked M7 enclosure at the strap's end (V7.M7.EN.1 in the deck).
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch [expr {14 * $m7_period}] -offset $m7_offset -snap_to_grid -extend_to_boundary

# M8 and M9 carry only power, so they are as wide as the layers allow: 2.0 um at most, with 1.0 um between
# wide wires. M8 straps of 1.6 um cover the M6 straps under them. The M9 straps are 2.0 um, eight pairs to a
# bump pitch, and a pair is centred on every bump column, VDD west and VSS east, so each bump stands on a
# strap of its own net. The offsets count from the core edge to the centre of the first strap.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$m6_pitch / 2 - 1.6}] -pitch $m6_pitch \
    -offset $m6_offset -starts_with POWER
set bump_pitch 50.0
set m9_width 2.0
set m9_spacing 1.0
set m9_pitch [expr {$bump_pitch / 8}]
set pair_half [expr {($m9_width + $m9_spacing) / 2}]
set m9_offset [expr {fmod(25.0 - $pair_half - $core_llx + $bump_pitch, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
    -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches wider than the generator's own keep V6, V7 and V8 apart by the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The M5 straps pass over every macro and take its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# RESERVED M7 TRACKS
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set x [expr {round(0.016 * $dbu)}]} {$x < [$die xMax]} {incr x [expr {round($m7_period * $dbu)}]} {
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
puts "pdn: $reserved M7 tracks reserved"
