source [file dirname [info script]]/setup.tcl
read_libraries slow
read_stage floorplan
read_timing
set block [ord::get_db_block]

# LAYERS
# Signals stay on M2 to M7, so M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# PORT BUFFERS
# Every input meets its logic through a buffer of its own.
buffer_ports -inputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.70

# SCAN CHAINS
source [file dirname [info script]]/scan_stitch.tcl

# Outputs get their buffers once the chains are stitched, because a chain's last flop drives its scan output
# and its own logic on one net.
buffer_ports -outputs

# REPAIR
# scan_en is held by case analysis in functional mode, so its net needs the tool's option for such ports.
estimate_parasitics -placement
repair_design {*}[tool_option repair_design]

# LEGALIZATION
detailed_placement
improve_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup repair runs on the legal placement and aims a little past zero for the wires and the tree to come.
# Threshold swaps are allowed, and the SLVT share is counted in the report below.
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage place
write_stage place
