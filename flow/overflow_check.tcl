read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
source flow/reporting.tcl

# FULL GLOBAL ROUTE
# Every net of the layout is routed globally once more, to measure overflow that an incremental
# route does not report. The global router passes over nets that have wire, so this scratch
# copy loses every signal wire first. The trunk rule and the margin blockages are in the
# database, and the layer adjustments are those of the global route stage (flow/global_route.tcl).
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M7 0
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)/congestion.rpt -verbose
