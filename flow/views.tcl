source [file dirname [info script]]/setup.tcl
set corner $::env(FLOW_VIEW_CORNER)
set views $::env(FLOW_VIEWS)
set top $::env(FLOW_TOP)
file mkdir $views
read_libraries $corner
read_stage eco

# CONSTRAINTS
# The views are timed without the boundary's driving cell, because the top level drives the ports with its
# own cells. Each mode gets a scene at this corner.
set ::timing_view 1
set ::clock_tree_built 1
foreach mode {func bist shift} {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
}
foreach mode {func bist shift} {
    read_constraints [file dirname $::env(FLOW_SDC)]/$mode.sdc $mode
}
set_mode func
source $platform/setRC.tcl

# PARASITICS
# ASAP7 has one set of extraction rules, so the corners differ in their cells alone.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $views/${top}_$corner.spef
read_spef $views/${top}_$corner.spef

# TIMING MODEL
write_timing_model -scene func_$corner -library_name ${top}_$corner $views/${top}_$corner.lib

# The model writer puts 0.70 V and 25 C into the header of every corner's view, so the nominal voltage and
# temperature are taken from the corner's first standard-cell library.
set kit_library [lindex [corner_libraries $corner] 0]
set channel [open $kit_library rb]
if {[string match *.gz $kit_library]} {
    zlib push gunzip $channel
}
set header [read $channel 20000]
close $channel
regexp {nom_voltage\s*:\s*([-0-9.]+)} $header -> voltage
regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature
set channel [open $views/${top}_$corner.lib]
set model [read $channel]
close $channel
regsub {nom_voltage : [-0-9.]+;} $model "nom_voltage : $voltage;" model
regsub {nom_temperature : [-0-9.]+;} $model "nom_temperature : $temperature;" model
regsub {voltage_map\("VDD", [-0-9.]+\);} $model "voltage_map(\"VDD\", $voltage);" model
set channel [open $views/${top}_$corner.lib w]
puts -nonewline $channel $model
close $channel

# NETLIST, ABSTRACT AND CONSTRAINTS
# These do not depend on the corner and are written once, from the slow session. The constraints are read
# again with the boundary's driving cell, as the block is timed.
if {$corner eq "slow"} {
    write_verilog $views/$top.v
    # The top level routes over the block only on the reserved M7 tracks, so every layer in use is blocked
    # whole, and the tracks are cut free afterwards.
    write_abstract_lef -bloat_occupied_layers $views/$top.raw.lef
    set ::timing_view 0
    foreach mode {func bist shift} {
        read_constraints [file dirname $::env(FLOW_SDC)]/$mode.sdc $mode
    }
    foreach mode {func bist shift} {
        write_sdc -mode $mode -map_hpins $views/${top}_$mode.sdc
    }
}
