read_db $::env(IN).odb
source flow/libraries.tcl
source flow/clock_groups.tcl

# CORNER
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
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source flow/settings.tcl
    estimate_parasitics -placement
}

# SRAM CLOCK PINS
# Arrival and slew of the rising edge at each SRAM clock pin, against the view's 227 ps limit
# on the clock slew, and the latest arrival at any clk_ch sink.
set output [open $::env(OUT) w]
puts $output "pin\tarrival_ps\tslew_ps"
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    puts $output [format "%s\t%.1f\t%.1f" [string map {\\ ""} [$inst getName]] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    incr rows
}
set latest 0.0
foreach inst [clock_sinks clk_ch] {
    set name [expr {[[$inst getMaster] isBlock] ? "[$inst getName]/clk" : "[$inst getName]/CLK"}]
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
}
puts $output [format "insertion\t%.1f\t" $latest]
puts $output "end\t$rows"
close $output
