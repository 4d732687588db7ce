source [file dirname [info script]]/setup.tcl
read_libraries slow
read_db $::env(FLOW_GAP_ODB)
set ::env(FLOW_SDC) $::env(FLOW_GAP_SDC)
read_timing 1
read_spef $::env(FLOW_GAP_SPEF)
reread_constraints

# FAILING ENDPOINTS
# Each failing endpoint once, at its worst path, by unit and by path class. A unit is the instance name's
# first level, the lanes' units counted over all eight lanes; a class names the start and the end: a port, a register or a macro.
proc unit_of {name} {
    set first [lindex [split $name ./] 0]
    if {[string match {gen_lane*} $first]} {
        return "lanes: [lindex [split $name .] 2]"
    }
    return $first
}

proc point_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set inst [[ord::get_db_block] findInst [get_property [get_property $pin instance] full_name]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return macro
    }
    return register
}

set out [open $::env(FLOW_GAP_REPORT) w]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set tns 0.0
set wns 0.0
array set by_unit {}
array set by_class {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    set unit [expr {[get_property $end is_port] ? "(ports)" : [unit_of $end_name]}]
    set class "[point_kind $start] to [point_kind $end]"
    if {[string match *ENA [get_full_name $end]]} {
        set class "$class (clock gate enable)"
    }
    foreach {table key} [list by_unit $unit by_class $class] {
        upvar 0 $table counts
        if {![info exists counts($key)]} { set counts($key) {0 0.0 0.0} }
        lassign $counts($key) count total worst
        set counts($key) [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
    }
    set tns [expr {$tns + $slack}]
    set wns [expr {min($wns, $slack)}]
}
puts $out [format "mode %s, slow corner: %d failing endpoints, WNS %.1f ps, TNS %.1f ps" \
    $::env(FLOW_GAP_MODE) [llength $ends] $wns $tns]
foreach {title table} {unit by_unit class by_class} {
    puts $out ""
    puts $out [format "%-40s %6s %10s %8s" $title endpoints tns_ps wns_ps]
    upvar 0 $table counts
    foreach key [lsort -dictionary [array names counts]] {
        lassign $counts($key) count total worst
        puts $out [format "%-40s %6d %10.1f %8.1f" $key $count $total $worst]
    }
}
close $out

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    > $::env(FLOW_GAP_REPORT).paths
report_checks -path_delay max -from [get_pins *u_hash_table.u_macro/rdata_out*] \
    -group_path_count 3 -fields {fanout cap slew} > $::env(FLOW_GAP_REPORT).hash
