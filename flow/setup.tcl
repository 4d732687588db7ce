# TOOL OPTIONS
# Options and checks that only the layout tool of the day has are kept with the tools, and added here.
set tool_options [dict create repair_design {} clock_tree_synthesis {}]
set tool_hooks [file join [file dirname [file normalize [info script]]] .. tools layout_hooks.tcl]
if {[file exists $tool_hooks]} {
    source $tool_hooks
}

proc tool_option {command} {
    return [dict get $::tool_options $command]
}

# LIBRARIES
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}
set corner_tags {slow SS typical TT fast FF}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

# The macros have a typical view only, so the same file serves every corner. Their 10% derate is in the SDC.
# The platform's views do not mark the macros as such, so the port budgets' mean clock arrival counted their
# clock pins among the tree's registers and put the reference up to 7 ps late at the fast corner (run H02).
# The flow reads run-time copies that carry the macro attribute.
proc macro_library {macro} {
    set dir $::env(FLOW_BUILD)/lib/timing
    file mkdir $dir
    set channel [open $::lib_dir/$macro.lib]
    set text [read $channel]
    close $channel
    set pattern [string map [list NAME $macro] {(\n\s*cell\s*\(\s*"?NAME"?\s*\)\s*\{)}]
    set count [regsub $pattern $text "\\1\n    is_macro_cell : true;" text]
    if {$count != 1} {
        error "macro_library: no cell $macro in $::lib_dir/$macro.lib"
    }
    set path $dir/$macro.lib
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

proc corner_libraries {corner} {
    set tag [dict get $::corner_tags $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        dict for {group date} $::library_dates {
            lappend files [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib*]
        }
    }
    foreach macro $::macro_masters {
        lappend files [macro_library $macro]
    }
    return $files
}

# The standard cells come first because the first library sets the units (ps, fF).
proc read_libraries {corners} {
    set ::flow_corners $corners
    set read {}
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            if {$file ni $read} {
                read_liberty $file
                lappend read $file
            }
        }
    }
}

# Cells barred in every stage: no scan twin, or too crowded for the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}

proc get_fill_cells {} {
    set cells {}
    foreach vt {R L SL} {
        foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend cells ${name}_ASAP7_75t_$vt
        }
    }
    return $cells
}

proc read_physical {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform/lef/$macro.lef
    }
}

proc read_stage {name} {
    read_db $::env(FLOW_BUILD)/$name.odb
}

# CONSTRAINTS
# With one corner the functional SDC alone is read. With several, each mode in flow_modes gets its own SDC and
# one scene per corner. Shift mode is timed at the fast corner alone, for the hold of the scan chains, which
# functional mode holds off by case analysis. BIST mode has the functional constraints.
set flow_modes {func shift}
set mode_corners {func {slow fast typical} shift {fast}}

# Object queries that find nothing while an SDC is read are counted, as constraints that match nothing.
set unmatched_constraints {}
proc read_constraints {file {mode ""}} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::flow_query_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::flow_query_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::unmatched_constraints "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {
        if {$mode eq ""} {
            read_sdc $file
        } else {
            read_sdc -mode $mode $file
        }
    } message]
    foreach query $queries {
        rename $query {}
        rename ::flow_query_$query $query
    }
    if {$failed} {
        error $message
    }
}

proc read_timing {{tree_built 0}} {
    set ::clock_tree_built $tree_built
    if {[llength $::flow_corners] == 1} {
        read_constraints $::env(FLOW_SDC)
    } else {
        foreach mode $::flow_modes {
            set_mode $mode
            foreach corner [dict get $::mode_corners $mode] {
                if {$corner in $::flow_corners} {
                    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
                }
            }
        }
        foreach mode $::flow_modes {
            read_constraints [file dirname $::env(FLOW_SDC)]/$mode.sdc $mode
        }
        set_mode func
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}

# Port budgets count from the mean arrival of the built tree, so the SDC is read again once the tree stands.
proc reread_constraints {} {
    set ::clock_tree_built 1
    read_mode_constraints
}

proc read_mode_constraints {} {
    if {[llength $::flow_corners] == 1} {
        read_constraints $::env(FLOW_SDC)
    } else {
        foreach mode $::flow_modes {
            read_constraints [file dirname $::env(FLOW_SDC)]/$mode.sdc $mode
        }
        set_mode func
    }
}

# SLEW REPAIR
# Under case analysis the nets behind test_mode and scan_en are constants and carry no slew in the timer, so
# repair_design leaves them alone, while sign-off holds every net to the slew limit (run W02: 18 pins on the
# test-mode net of a bitmap wrapper at 327 ps, limit 320). The ECO stage repairs slews with the case analysis
# lifted.
proc repair_slews {args} {
    set held [get_ports {test_mode scan_en}]
    if {[llength $::flow_corners] == 1} {
        unset_case_analysis $held
    } else {
        foreach mode $::flow_modes {
            set_mode $mode
            unset_case_analysis $held
        }
        set_mode func
    }
    repair_design {*}$args {*}[tool_option repair_design]
    read_mode_constraints
}

# REPORTS
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir

proc report_stage {stage} {
    set path $::report_dir/${stage}_slack.rpt
    set channel [open $path w]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach {side kind} {max setup min hold} {
            with_output_to_variable text {report_checks -scenes $name -path_delay $side -format slack_only}
            regexp {\-{8,}\n(.*)} $text -> body
            set slacks [lmap line [split [string trim $body] \n] { lindex $line end }]
            set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
            puts $channel [format "%-14s %-5s %10s" $name $kind $worst]
        }
    }
    puts $channel [format "wns %.2f" [worst_negative_slack -max]]
    puts $channel [format "tns %.2f" [total_negative_slack -max]]
    puts $channel [format "hold_wns %.2f" [worst_negative_slack -min]]
    puts $channel [format "hold_tns %.2f" [total_negative_slack -min]]
    close $channel
    report_checks -path_delay max -slack_max 0 -group_path_count 200 -format end > $::report_dir/${stage}_setup_ends.rpt
    report_checks -path_delay min -slack_max 0 -group_path_count 200 -format end > $::report_dir/${stage}_hold_ends.rpt
    report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} > $::report_dir/${stage}_setup.rpt
    report_checks -path_delay min -sort_by_slack -group_path_count 3 -fields {slew cap fanout} > $::report_dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_electrical.rpt
    report_design_area > $::report_dir/${stage}_area.rpt
    report_threshold_mix $::report_dir/${stage}_vt.rpt
}

# Threshold mix, counted over the logic cells (taps, fillers and macros aside).
proc report_threshold_mix {path} {
    array set flavour {R 0 L 0 SL 0}
    set logic 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            incr flavour($vt)
            incr logic
        }
    }
    set channel [open $path w]
    foreach vt {L R SL} {
        puts $channel [format "%-3s %7d %6.2f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $logic}]]
    }
    puts $channel [format "all %7d" $logic]
    close $channel
}

# New cells of the stage get their supplies before the database is written.
proc write_stage {name} {
    global_connect
    write_db $::env(FLOW_BUILD)/$name.odb
    write_def $::env(FLOW_BUILD)/$name.def
}

# Insertion delay and skew of the core clock at every scene, and the worst clock-pin slew at the typical corner.
proc report_clock_tree {stage} {
    set channel [open $::report_dir/${stage}_clock.rpt w]
    with_output_to_variable text {report_clock_latency -clocks clk -digits 1}
    puts $channel $text
    with_output_to_variable text {report_clock_skew -clocks clk -digits 1}
    puts $channel $text
    if {"func_typical" in [lmap scene [get_scenes] { get_name $scene }]} {
        set pins [all_registers -clock_pins]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                foreach name {clk rclk wclk} {
                    set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$name]
                    if {[llength $pin]} { lappend pins {*}$pin }
                }
            }
        }
        set worst 0.0
        set worst_pin none
        foreach pin $pins {
            with_output_to_variable text {report_slews -scenes func_typical -digits 2 $pin}
            foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
                if {$value > $worst} {
                    set worst $value
                    set worst_pin [get_full_name $pin]
                }
            }
        }
        puts $channel [format "clock pin slew at typical: %.1f ps at %s (%d pins)" $worst $worst_pin [llength $pins]]
    }
    close $channel
}

# Registers on port paths against the mean arrival of all registers, at each corner of the functional mode.
proc report_port_registers {stage} {
    set ports [get_ports {ingress_* desc_* free_*}]
    set registers {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            set name [get_full_name $cell]
            if {$name ne ""} { dict set registers $name 1 }
        }
    }
    set channel [open $::report_dir/${stage}_port_registers.rpt w]
    # The arrivals come from the sign-off command's SDC procedures, where the tool has them.
    if {[info commands ::clock_arrival::sinks] eq ""} {
        puts $channel "port registers: not measured, no arrival procedure in this tool"
        close $channel
        return
    }
    dict for {corner pins} [::clock_arrival::sinks clk] {
        set mean [::clock_arrival::mean $pins]
        set worst 0.0
        set worst_name none
        set counted 0
        dict for {pin time} $pins {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[dict exists $registers $name]} {
                incr counted
                if {abs($time - $mean) > abs($worst)} {
                    set worst [expr {$time - $mean}]
                    set worst_name $name
                }
            }
        }
        puts $channel [format "%-14s mean %6.1f ps, %4d port registers, worst %+6.1f ps at %s" \
            $corner $mean $counted $worst $worst_name]
    }
    close $channel
}

# Faults that the flow's own check fails on, one count a line, with the names in a second file.
proc report_flow_checks {stage} {
    set block [ord::get_db_block]
    set details [open $::report_dir/${stage}_check_details.rpt w]
    set counts {}

    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set unconstrained 0
    regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained
    dict set counts unconstrained_endpoints $unconstrained
    foreach line [split $text \n] {
        if {[string match "  *" $line]} {
            puts $details "unconstrained: [string trim $line]"
        }
    }

    dict set counts unmatched_constraints [llength $::unmatched_constraints]
    foreach query $::unmatched_constraints {
        puts $details "unmatched: $query"
    }

    # Macros: fixed, inside the core, on the manufacturing grid and clear of each other.
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    set macro_faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set faults {}
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
            lappend faults "not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "overlaps [$other getName]"
            }
        }
        lappend macros $inst
        if {[llength $faults]} {
            incr macro_faults
            puts $details "macro [$inst getName]: [join $faults {, }]"
        }
    }
    dict set counts macro_faults $macro_faults

    # Supplies: every supply pin on a net, and each supply net's shapes joined.
    set supply_faults 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr supply_faults
                puts $details "supply pin open: [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $::report_dir/${stage}_grid_$net.rpt} message]} {
            incr supply_faults
            puts $details "grid $net: $message"
        }
    }
    dict set counts supply_faults $supply_faults

    # Routing: every signal net with two or more pins has wires, and the wires are whole.
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            incr unrouted
            puts $details "unrouted: [$net getName]"
        }
    }
    dict set counts unrouted_nets $unrouted
    if {[info commands tool_wiring_faults] eq ""} {
        dict set counts wiring_faults unknown
    } else {
        dict set counts wiring_faults [tool_wiring_faults]
    }
    if {[catch {detailed_route_num_drvs} violations]} {
        set violations unknown
    }
    dict set counts router_violations $violations
    if {[catch {check_antennas -report_file $::report_dir/${stage}_antenna.rpt} antennas]} {
        set antennas unknown
    }
    dict set counts antenna_violations $antennas
    close $details

    set channel [open $::report_dir/${stage}_checks.rpt w]
    dict for {name count} $counts {
        puts $channel "$name $count"
    }
    close $channel
}

# Extracted parasitics reach the timer through a SPEF file. The SDC is read again on them, because the port
# budgets' reference register is chosen from the clock arrivals at the time it is read.
proc extract_for_timing {name} {
    set_extraction_rules_file $::platform/rcx_patterns.rules
    extract_parasitics
    write_spef $::env(FLOW_BUILD)/$name.spef
    read_spef $::env(FLOW_BUILD)/$name.spef
    reread_constraints
}
