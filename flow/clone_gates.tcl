# CLOCK GATE CLONES
# A clock gate whose enable arrives late can't sit high in the tree: its own clock pin arrives as early as the
# subtree under it is deep. Each gate named by FLOW_GATE_CLONES (instance name patterns) is split into clones
# that drive at most FLOW_GATE_CLONE_SINKS registers each, grouped by place, so the subtrees are shallower and
# the gates' clock pins later. The clones share the gate's clock, enable and scan enable. Gate and clones take
# the cell FLOW_GATE_CLONE_CELL where one is named: the low-threshold gates set up in about 20 ps less.
set clone_limit $::env(FLOW_GATE_CLONE_SINKS)
set clone_master [expr {[info exists ::env(FLOW_GATE_CLONE_CELL)] && $::env(FLOW_GATE_CLONE_CELL) ne "" ?
    [[ord::get_db] findMaster $::env(FLOW_GATE_CLONE_CELL)] : "NULL"}]
set clone_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set matched 0
    foreach pattern $::env(FLOW_GATE_CLONES) {
        if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched || ![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    if {$clone_master ne "NULL"} {
        $inst swapMaster $clone_master
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
        }
    }
    set groups [expr {([llength $sinks] + $clone_limit - 1) / $clone_limit}]
    if {$groups < 2} {
        continue
    }

    # Sinks in bands along the gate's longer spread, one band a clone.
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -real -index $index $sinks]
    set size [expr {([llength $sinks] + $groups - 1) / $groups}]
    for {set group 1} {$group < $groups} {incr group} {
        set clone [odb::dbInst_create $block [$inst getMaster] ${name}_clone$group]
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$gated getName]_clone$group]
        [$clone findITerm GCLK] connect $net
        set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $clone setPlacementStatus PLACED
        incr clone_count
    }
    puts "clone_gates: $name split into $groups gates of up to $size registers"
}
puts "clone_gates: $clone_count clones added"
global_connect
detailed_placement
