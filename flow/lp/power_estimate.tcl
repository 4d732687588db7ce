# POWER ESTIMATE OF A STAGE
# Each instance's power at the typical corner, for judging a trial before routing. The stage's database
# (FLOW_POWER_STAGE) is timed with the functional constraints on placement wires (or its own parasitics,
# FLOW_POWER_SPEF), and takes the pin activities of a sign-off power run (FLOW_POWER_ACTIVITY, its
# activity.tcl); pins without one, such as the new tree's buffers, get theirs propagated from the clock and
# the gates. Written as sign-off's instances.tsv is, to FLOW_POWER_OUT/power/instances.tsv.
# An estimate for comparing trials: sign-off's power check is the measure.
source [file dirname [info script]]/../setup.tcl
read_libraries {typical}
read_stage $::env(FLOW_POWER_STAGE)
read_timing 1
set_wire_rc -clock -layer M5
if {[info exists ::env(FLOW_POWER_SPEF)] && $::env(FLOW_POWER_SPEF) ne ""} {
    read_spef $::env(FLOW_POWER_SPEF)
} else {
    estimate_parasitics -placement
}
# The run's activities are per second; the timer's time unit follows from the clock's period, which the run
# toggles twice a period.
set channel [open $::env(FLOW_POWER_ACTIVITY)]
array set activity {}
foreach line [split [read $channel] \n] {
    if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        set activity([string map {\\ {}} $name]) [list $density $duty]
    }
}
close $channel
set period [get_property [get_clocks clk] period]
set scale [expr {2.0 / $period / [lindex $activity(clk) 0]}]
# With FLOW_POWER_PROPAGATE_CLOCKS set, clock pins (register and gate CLK, gate GCLK) take the activity that
# the timer propagates from the clock and the gates' enables rather than the run's, for a netlist whose gates
# differ from the run's.
set propagate_clocks [expr {[info exists ::env(FLOW_POWER_PROPAGATE_CLOCKS)] && $::env(FLOW_POWER_PROPAGATE_CLOCKS) ne ""}]
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {$propagate_clocks && [regexp {\.(CLK|GCLK)$} $name]} {
        continue
    }
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -pins $pin -density [expr {$density * $scale}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * $scale}] -duty $duty
    }
}
puts "power_estimate: $annotated pins annotated of [array size activity] in the run"
file mkdir $::env(FLOW_POWER_OUT)/power
set table [open $::env(FLOW_POWER_OUT)/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}$values] \t]
}
close $table
report_power
