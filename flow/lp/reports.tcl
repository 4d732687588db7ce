# REPORTS OF RELEASE 2.1
# The setup slack at every clock gate's enable, worst over the scenes, and the always-running tree's
# buffers: the two figures by which a change of the clock network is judged (a clone's size and place, a
# new gate).
proc report_gate_enables {stage} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/ENA]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        lappend rows [list [$inst getName] $slack]
    }
    set rows [lsort -real -index 1 $rows]
    set channel [open $::report_dir/${stage}_enables.rpt w]
    puts $channel [format "enables: %d gates, worst setup slack %s ps" [llength $rows] [lindex $rows 0 1]]
    foreach row [lrange $rows 0 19] {
        puts $channel [format "%10.1f  %s" [lindex $row 1] [lindex $row 0]]
    }
    close $channel
}

# The buffers and inverters that a port drives, through buffers and inverters alone, in the order reached.
proc port_tree {port} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set tree {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend tree $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $tree
}

proc report_trunk {stage} {
    set count [dict create]
    foreach inst [port_tree clk] {
        dict incr count [[$inst getMaster] getName]
    }
    set channel [open $::report_dir/${stage}_trunk.rpt w]
    set total 0
    dict for {name n} $count { incr total $n }
    puts $channel "trunk: $total buffers that no clock gate stops"
    dict for {name n} $count { puts $channel [format "%6d %s" $n $name] }
    close $channel
}
