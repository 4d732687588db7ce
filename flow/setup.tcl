# LIBRARIES
set platform $::env(PLATFORM_DIR)
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64}

# Slow corner only until the tree is built; the macros carry their own typical-only derate in the SDC.
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $macro_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Cells barred in every stage: no scan twin, or too crowded for the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG*}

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

proc read_timing {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
}
