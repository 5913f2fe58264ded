read_db $::env(IN).odb
source flow/libraries.tcl
source flow/clock_groups.tcl

# CORNER
# One corner a session, as sign-off times it. The fast files carry the same dates as the
# slow ones.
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

# PARASITICS
set spef [file rootname $::env(OUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ARRIVALS
# Early and late arrival of the rising edge at every clk_ch register and SRAM clock pin.
# The last line gives the pin count, so that a file cut short is seen.
set output [open $::env(OUT) w]
puts $output "group\tpin\tearly_ps\tlate_ps"
set count 0
dict for {group insts} [clock_groups] {
    if {![string match ch_* $group]} {
        continue
    }
    foreach inst $insts {
        set name [expr {[[$inst getMaster] isBlock] ? "[$inst getName]/clk" : "[$inst getName]/CLK"}]
        set pin [get_pins $name]
        puts $output [format "%s\t%s\t%.2f\t%.2f" $group [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        incr count
    }
}
puts $output "end\t$count"
close $output
