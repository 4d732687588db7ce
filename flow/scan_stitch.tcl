# Sixteen chains of near-equal length, one per horizontal band of the placed flops. Each chain runs east
# through the lower half of its band and back west through the upper half, so it starts and ends near the
# scan pins on the west edge. SDFH has only QN, so every stage inverts the shift data.
set chains 16
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

# A chain must not end on the first stage of a synchronizer, which takes its D from a port or from a flop that
# is not scanned (the TAP's), nor on a flop that drives a port itself. A port's input buffer counts as the
# port: the core reset synchronizer's first stage takes rst_n through one.
proc fit_to_end {inst} {
    if {[llength [[[$inst findITerm QN] getNet] getBTerms]]} {
        return 0
    }
    set net [[$inst findITerm D] getNet]
    if {[llength [$net getBTerms]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
            && [llength [[[$driver findITerm A] getNet] getBTerms]]} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [string match DFF* $master]} {
            return 0
        }
    }
    return 1
}

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $band] / 2}]
    set order {}
    foreach item [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] {
        lappend order [lindex $item 0]
    }
    foreach item [lsort -integer -decreasing -index 1 [lrange $band $half end]] {
        lappend order [lindex $item 0]
    }
    for {set index [expr {[llength $order] - 1}]} {![fit_to_end [lindex $order $index]]} {incr index -1} {}
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Scan input to the first SI, each QN to the next SI.
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]__scan_q"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The scan output was tied low through a buffer: that buffer goes, and the last QN drives the port instead.
    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie_net [[[$iterm getInst] findITerm A] getNet]
            odb::dbInst_destroy [$iterm getInst]
            if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbNet_destroy $tie_net
            }
        }
    }
    set last [lindex $order end]
    set last_net [[$last findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        $iterm disconnect
    }
    # The port's own net is kept, so the last flop's readers move onto it.
    foreach iterm [$last_net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    odb::dbNet_destroy $last_net
    puts "scan_stitch: chain $chain, [llength $order] flops, ends at [$last getName]"
}
