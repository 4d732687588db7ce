source [file dirname [info script]]/setup.tcl
read_stage floorplan
read_timing
set block [ord::get_db_block]

# LAYERS
# Signals stay on M2 to M7, so M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.70

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# REPAIR
# scan_en is held by case analysis in functional mode, so its net is buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set report_dir $::env(FLOW_BUILD)/reports
file mkdir $report_dir
report_worst_slack -max > $report_dir/place_slack.rpt
report_wns >> $report_dir/place_slack.rpt
report_tns >> $report_dir/place_slack.rpt
report_worst_slack -min >> $report_dir/place_slack.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100 -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -fields {slew cap fanout} > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area > $report_dir/place_area.rpt

# Threshold mix, counted over the logic cells (taps and macros aside).
array set flavour {R 0 L 0 SL 0}
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        incr flavour($vt)
        incr logic
    }
}
set channel [open $report_dir/place_vt.rpt w]
foreach vt {L R SL} {
    puts $channel [format "%-3s %7d %6.2f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $logic}]]
}
puts $channel [format "all %7d" $logic]
close $channel

write_db $::env(FLOW_BUILD)/place.odb
write_def $::env(FLOW_BUILD)/place.def
