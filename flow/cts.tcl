source [file dirname [info script]]/setup.tcl
read_libraries {slow fast typical}
read_stage place
read_timing
set block [ord::get_db_block]

# CLOCK WIRES
# Clock nets are routed on M5, which has about a third of the resistance of the platform's clock estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK GATE CLONES
# Only where the flow's settings name gates to split (none in the released flows).
if {[info exists ::env(FLOW_GATE_CLONES)] && $::env(FLOW_GATE_CLONES) ne ""} {
    source [file dirname [info script]]/clone_gates.tcl
}

# MACRO CLOCK PINS
# Every macro clock pin is driven by a clock gate of its own, which the tree builder balances as a leaf of the
# register tree. So the macros stay connected: they come out within the registers' spread of arrivals, where
# taking their pins off and putting them back after the tree left each gate at the end of a slow wire.

# TREE
# LVT buffers, strong enough for the long runs into the lane columns. The port registers must end within 30 ps
# of the mean arrival, which the tool's skew limit keeps.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
clock_tree_synthesis -apply_ndr root_only {*}[tool_option clock_tree_synthesis]

# CONSTRAINTS AGAINST THE TREE
reread_constraints
estimate_parasitics -placement
report_clock_tree cts_tree
report_port_registers cts_tree

# REPAIR
# Setup and hold are repaired over every scene: functional mode at the slow, fast and typical corners, and
# shift mode at the fast corner, where the scan chains need their hold buffers.
repair_design -slew_margin 10 {*}[tool_option repair_design]
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_tree cts
report_port_registers cts
report_stage cts
write_stage cts
