read_db $::env(IN).odb
source flow/libraries.tcl

# CORNER
# One corner a session, as sign-off times it. The SRAMs have one typical view, which serves
# both corners, so every slack below is an estimate.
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
# A placed layout without routes, such as a trial tree, takes the placement estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source flow/settings.tcl
    estimate_parasitics -placement
}

# WORST PATHS
# Into each SRAM (address, data and enables) and out of it (read data), setup and hold. The
# last line gives the row count, so that a file cut short is seen.
set output [open $::env(OUT) w]
puts $output "sram\tdirection\tcheck\tslack_ps\tstartpoint\tendpoint"
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach {direction option pins} [list into -to $inputs out -through $outputs] {
        foreach {check delay} {setup max hold min} {
            # One path comes for each path group, the clock's and any maximum delay's, and the
            # worst of them is kept.
            set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                error "no $check path $direction $name"
            }
            set path [lindex $paths 0]
            foreach candidate $paths {
                if {[get_property $candidate slack] < [get_property $path slack]} {
                    set path $candidate
                }
            }
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
            puts $output [format "%s\t%s\t%s\t%.1f\t%s\t%s" [string map {\\ ""} $name] $direction $check \
                $slack $start $end]
            incr rows
        }
    }
}
puts $output "end\t$rows"
close $output
