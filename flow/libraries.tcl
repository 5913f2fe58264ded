set platform $::env(FLOW_HOME)/platforms/asap7
set thread_count $::env(THREADS)
set_thread_count $thread_count

# LIBRARIES
set sram_masters {fakeram7_128x64 fakeram_256x64 fakeram_256x128}
set lib_dir $platform/lib/NLDM
if {![ord::db_has_tech]} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach master $sram_masters {
    read_liberty $lib_dir/$master.lib
}
