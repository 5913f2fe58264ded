read_db $::env(IN).odb
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# TYPICAL LIBRARIES
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
foreach master {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$master.lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source flow/settings.tcl
estimate_parasitics -placement

# WORKLOAD ACTIVITY
# Clock power only: the data inputs are held, and each SRAM clock gate opens in the cycles
# with its SRAM's ce high, counted in the workload at the grade's period.
set_power_activity -input -activity 0.0
set block [ord::get_db_block]
foreach {pattern cycles} $::env(SRAM_ACCESS_CYCLES) {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            # Back through the chain's buffers to the gate, if the SRAM has one
            set driver [[[$inst findITerm clk] getNet] getFirstOutput]
            while {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
                set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
            }
            set gate [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
            if {$gate ne "NULL" && [regexp {^ICG} [[$gate getMaster] getName]]} {
                set_power_activity -pins [get_pins "[$gate getName]/ENA"] -activity 0.0 \
                    -duty [expr {double($cycles) / $::env(WORKLOAD_CYCLES)}]
                puts "gate [$gate getName] duty [expr {double($cycles) / $::env(WORKLOAD_CYCLES)}]"
            }
        }
    }
}
report_power
