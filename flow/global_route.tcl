read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
set ::clock_tree_built 1
source flow/corners.tcl
source flow/reporting.tcl

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# CLOCK TRUNK RULE
# Trunk nets, from each clock port down to the last buffer ahead of the registers, get double
# spacing on M5 to M7. The rule keeps the default width, because twice the width is not in
# those layers' width tables, and the router then writes the whole wire as a taper without the
# rule's spacing. The leaf nets keep the default rule, since they must reach the register pins
# on M1. The rule is given here and not by the tree builder, because repair after the tree
# stops on ruled nets.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([regexp {^(DFF|SDF)} [$master getName]] && [$iterm getMTerm] ne "NULL"
                && [[$iterm getMTerm] getName] eq "CLK")} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "FIGURE clock_trunk_nets $trunk_nets"

# MARGIN BESIDE THE MACROS
# A macro flush with the core's edge leaves a margin of 2.16 um between itself and the die edge,
# with no cell in it. Global routing counted M2 and M3 there with the quarter that they keep for
# pin access, packed the strip under the zone SRAMs with M2 wires round them and ended over that
# reduced capacity (signoff-6, six edges). The lowest layer that runs along such a strip is kept
# out of it, so these wires take M4 and above.
# Under the zone row M4 is kept out as well. The SRAMs block M1 to M4, so the strip was the only
# M4 path across the row, 16 tracks for every net between the seed pairs' channels, and it
# overflowed by 2 under a seed SRAM (runs spare-1 and release-1.2). Those nets now cross on M6
# over the SRAMs, which no macro blocks. The M4 strip stops 0.096 um short of the macro's pin
# edges and of the core's edge: the wide-metal spacing of M4 is 0.072 um, and a strip up to the
# core's edge left the SRAMs' lowest pins (0.048 um above it) no access (8 router violations,
# run release-1.2c). That leaves no M4 track in the margin.
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set margin_blockages 0
set m4_pin_room [expr {[$tech getDbUnitsPerMicron] * 96 / 1000}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set strips {}
    if {[$box yMin] == [$core yMin]} {
        lappend strips M2 [list [$box xMin] [$die yMin] [$box xMax] [$core yMin]]
        lappend strips M4 [list [expr {[$box xMin] + $m4_pin_room}] [$die yMin] \
            [expr {[$box xMax] - $m4_pin_room}] [expr {[$core yMin] - $m4_pin_room}]]
    }
    if {[$box yMax] == [$core yMax]} {
        lappend strips M2 [list [$box xMin] [$core yMax] [$box xMax] [$die yMax]]
    }
    if {[$box xMin] == [$core xMin]} {
        lappend strips M3 [list [$die xMin] [$box yMin] [$core xMin] [$box yMax]]
    }
    if {[$box xMax] == [$core xMax]} {
        lappend strips M3 [list [$core xMax] [$box yMin] [$die xMax] [$box yMax]]
    }
    foreach {layer strip} $strips {
        odb::dbObstruction_create $block [$tech findLayer $layer] {*}$strip
        incr margin_blockages
    }
}
puts "FIGURE margin_blockages $margin_blockages"

# GLOBAL ROUTE
# M2 and M3 carry most of the cells' short connections and lose capacity to pin access, so
# they keep a quarter in hand. Higher adjustments on M4 to M7 overflowed at the pin edges of
# the zone SRAMs, where every channel takes the pins of two SRAMs.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M7 0
global_route -congestion_iterations 100 -congestion_report_file $report_dir/8_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slacks
with_scan_enable_free {
    repair_design
}
# Setup is repaired to the hand-off margin here, the last stage that adds cells ahead of
# detailed routing, so that the post-route repair has only sizing left to do.
repair_timing -setup -setup_margin 40
set cells_before [llength [$block getInsts]]
set area_before [cell_area]
repair_timing -hold -hold_margin 5
puts "FIGURE hold_buffers_global_route [expr {[llength [$block getInsts]] - $cells_before}]"
puts "FIGURE hold_buffer_area_global_route_um2 [format %.2f [expr {[cell_area] - $area_before}]]"

# ROUTES OF THE REPAIRED CELLS
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slacks
check_placement -verbose

global_connect
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
