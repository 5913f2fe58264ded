# LAYOUT AND TYPICAL LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
}
# The SRAM views as the power run read them
foreach lib [lsort [glob $::env(POWER)/macro*.lib]] {
    read_liberty $lib
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# WORKLOAD
# Port loads and drivers, and the activity of every pin from the workload's simulation, with
# no clock defined, so that gated and stopped clocks keep their simulated activity. The
# activity file fills an array in the namespace ::so.
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER)/ports.sdc
namespace eval ::so {}
source $::env(ACTIVITY)

# POWER TRACE
# The timer's power trace gives the internal power of every pin, one line for each state of
# the cell's tables. The timer finds the power of every instance at the first request, so one
# request traces the whole design.
sta::redirect_file_begin $::env(OUT)
sta::set_debug power 2
sta::instance_power [lindex [get_cells *] 0] [sta::cmd_scene]
sta::set_debug power 0
sta::redirect_file_end
puts "FIGURE instances_traced [exec grep -c {^power: find power} $::env(OUT)]"
