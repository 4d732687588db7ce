# Every core flop becomes its scan twin (DFFHQNx1-x3 to SDFHx1-x3, QN kept), with SE on scan_en. SI stays
# open until the chains are stitched after global placement. Flops on tck belong to the TAP and stay.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tap_clock [[$block findBTerm tck] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    if {[[$inst findITerm CLK] getNet] eq $tap_clock} {
        incr kept
        continue
    }
    # The twin has two more pins, so it replaces the flop under the same name and place.
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}__scan]
    foreach pin {D CLK QN} {
        [$twin findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    set inst $twin
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept on tck kept"
