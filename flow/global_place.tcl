read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
read_sdc constraints/oeiras_svd_func.sdc

# PLACEMENT
# The cells fill only a third of the area that the macros leave, so a low density spreads
# them over the bands that the floorplan gives each unit.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl

# CLK_CH PIN
# At the centroid of its sinks, on the north edge, so that the tree's trunk is shortest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sink_x {}
foreach inst [clock_sinks clk_ch] {
    lappend sink_x [[$inst getBBox] xCenter]
}
set centroid [expr {[tcl::mathop::+ {*}$sink_x] / double([llength $sink_x]) / $dbu}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name clk_ch -layer M5 -location [list $centroid $die_top] -force_to_die_boundary
puts "clk_ch pin at x $centroid um, centroid of [llength $sink_x] sinks"

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
