# FAST LIBRARIES
# Each fast file has the same date as the slow one that flow/libraries.tcl read. The SRAMs
# have one view, which serves both corners.
set slow_libs [lmap lib [get_libs *_SS_*] {get_name $lib}]
set sram_libs [lmap lib [get_libs fakeram*] {get_name $lib}]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [string map {_SS_ _FF_} [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
set fast_libs [lmap lib [get_libs *_FF_*] {get_name $lib}]

# SCENES
# Setup and hold at SS and FF, in the functional and the shift mode.
set_mode func
set_mode shift
define_scene ss_func -mode func -liberty [concat $slow_libs $sram_libs]
define_scene ff_func -mode func -liberty [concat $fast_libs $sram_libs]
define_scene ss_shift -mode shift -liberty [concat $slow_libs $sram_libs]
define_scene ff_shift -mode shift -liberty [concat $fast_libs $sram_libs]
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func

# SCAN ENABLE TREE
# The case analysis on scan_en leaves the scan enable tree out of the timer's slew and
# capacitance checks, while sign-off holds every net to them. Electrical checks and repair
# run inside this with scan_en free in both modes.
proc with_scan_enable_free {body} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    set result [uplevel 1 $body]
    set_mode func
    set_case_analysis 0 [get_ports scan_en]
    set_mode shift
    set_case_analysis 1 [get_ports scan_en]
    set_mode func
    return $result
}
