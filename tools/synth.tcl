# Run as: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR [NAME=VALUE ..]
lassign $argv top file_list sdc out_dir
set parameters [lrange $argv 4 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]

# LIBRARIES
# Slow corner in three thresholds. The standard cells come first because the first library sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty [lmap macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} { file join $lib_dir $macro.lib }]

# Every flop must have a scan twin with the same output pin (DFFHQNx1-x3 to SDFHx1-x3), so the flops with Q,
# the falling-edge flops and the latches are barred. Scan cells and clock gates come only from the RTL.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DHLx* DLLx*
    SDF* ICG*
}

# RTL
set sources {}
foreach line [split [string trim [read [set channel [open $file_list]]]] \n] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel
set options [list -top $top]
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl {*}$options {*}$sources

# REGISTERS
# Registers keep the names and polarity of the RTL, so the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# HIERARCHY
# Optimized across module borders, then grouped by module so that cells can be counted by unit.
set_keep_hierarchy -all -across

# CONSTRAINTS
# SYNTH_SDC_DIRS names further folders that the constraints may source, such as the released files that a
# grade's constraints reuse.
set sdc_dirs [list -read_dir /opt/signoff]
if {[info exists env(SYNTH_SDC_DIRS)]} {
    foreach dir $env(SYNTH_SDC_DIRS) { lappend sdc_dirs -read_dir $dir }
}
read_sdc {*}$sdc_dirs $sdc

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

# Cells by unit: the first level of the instance name, each lane apart.
array set unit_cells {}
array set unit_area {}
foreach cell [get_cells *] {
    set parts [split [get_full_name $cell] ./]
    if {[llength $parts] == 1} {
        set unit (top)
    } elseif {[string match gen_lane* [lindex $parts 0]]} {
        set unit [join [lrange $parts 0 1] .]
    } else {
        set unit [lindex $parts 0]
    }
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + [get_property $cell area]}]
}
set channel [open $out_dir/units.rpt w]
puts $channel [format "%-24s %8s %12s" unit cells area_um2]
set total 0
foreach unit [lsort -dictionary [array names unit_cells]] {
    puts $channel [format "%-24s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
    incr total $unit_cells($unit)
}
puts $channel [format "%-24s %8d" total $total]
close $channel

write_netlist -flat -paths $out_dir/$top.v
