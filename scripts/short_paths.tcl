# Every clk_ch endpoint short of the hand-off margin at one corner, with its worst path's start,
# slack and the cells that it passes, on a routed layout with its parasitics.
# Inputs (environment): IN (layout without suffix), SPEF, CORNER (ss), FUNC_SDC, MARGIN (ps), OUT.
read_db $::env(IN).odb
source flow/libraries.tcl
set corner $::env(CORNER)
set slow_libs [lmap lib [get_libs *_SS_*] {get_name $lib}]
set sram_libs [lmap lib [get_libs fakeram*] {get_name $lib}]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [string map {_SS_ _FF_} [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
set fast_libs [lmap lib [get_libs *_FF_*] {get_name $lib}]
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
define_scene $corner -liberty [concat $libs $sram_libs]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set margin $::env(MARGIN)
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
set output [open $::env(OUT) w]
puts $output "slack_ps\tstartpoint\tendpoint\tlevels\tcells"
set rows 0
foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [get_cells -of_objects $pin]
        if {$inst ne "" && [get_property $pin direction] eq "output"} {
            lappend cells [get_property [get_lib_cells -of_objects $inst] name]
        }
    }
    puts $output [format "%.1f\t%s\t%s\t%d\t%s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [llength $cells] [join $cells ,]]
    incr rows
}
puts $output "end\t$rows"
close $output
