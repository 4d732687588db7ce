# RELEASE 2.1: THE CLOCK TREE FOR POWER
# Release 2.0's tree stage (flow/cts.tcl) with the tree's leaves, cells and skew limit set by the flow's
# variables, so that the tree drives more registers from each leaf and pads less. The released flows keep
# flow/cts.tcl unchanged.
#   FLOW_CTS_SINKS     registers and gates at most under one leaf buffer
#   FLOW_CTS_DIAMETER  widest span of one leaf cluster, um
#   FLOW_CTS_BUFFERS   cells of the tree; the last one is the root's
#   FLOW_CTS_ARGS      further options of the tree builder
source [file dirname [info script]]/../setup.tcl
source [file dirname [info script]]/reports.tcl
read_libraries {slow fast typical}
read_stage place
read_timing
set block [ord::get_db_block]

proc flow_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# CLOCK WIRES
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK GATE CLONES
if {[flow_setting FLOW_GATE_CLONES] ne ""} {
    source [file dirname [info script]]/../clone_gates.tcl
}

# TREE
set buffers [flow_setting FLOW_CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
set tree_options {}
if {[flow_setting FLOW_CTS_SINKS] ne ""} {
    lappend tree_options -sink_clustering_size $::env(FLOW_CTS_SINKS)
}
if {[flow_setting FLOW_CTS_DIAMETER] ne ""} {
    lappend tree_options -sink_clustering_max_diameter $::env(FLOW_CTS_DIAMETER)
}
set_cts_config -buf_list $buffers -root_buf [lindex $buffers end]
puts "cts: buffers $buffers, options $tree_options [flow_setting FLOW_CTS_ARGS]"
clock_tree_synthesis -apply_ndr root_only {*}$tree_options {*}[tool_option clock_tree_synthesis] \
    {*}[flow_setting FLOW_CTS_ARGS]

# CONSTRAINTS AGAINST THE TREE
reread_constraints
estimate_parasitics -placement
report_clock_tree cts_tree
report_port_registers cts_tree

# REPAIR
repair_design -slew_margin 10 {*}[tool_option repair_design]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree cts
report_port_registers cts
report_gate_enables cts
report_trunk cts
report_stage cts
write_stage cts
