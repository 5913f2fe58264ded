source flow/libraries.tcl
read_def $::env(IN).def
source flow/settings.tcl
source flow/reporting.tcl

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

set touched [dict create]
set list_file [open $::env(TOUCHED)]
foreach name [split [string trim [read $list_file]] "\n"] {
    dict set touched $name 1
}
close $list_file

# HELD NETS
# Every net outside the change becomes special, with its wire as special boxes of the same
# layers and vias, so that the router routes around it and never moves it. This session's
# layout serves only the router. Its wires of the changed nets go into the connected database.
proc hold_net {net} {
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$origin xMin]}] [expr {[$shape yMin] - [$origin yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $touched [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        continue
    }
    hold_net $net
    incr held
}
puts "ECO held nets $held, nets to route [dict size $touched]"

# ROUTE OF THE CHANGE
# The changed nets take M2 and M3 alone, which the new connections need in any case, so that
# M4 and above only lose the old wires of the nets that now reach new pins.
set_routing_layers -signal M2-M3
global_route -congestion_report_file $report_dir/11_spare_route_congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M3 -output_drc $report_dir/11_spare_route_drc.rpt -verbose 1
puts "FIGURE router_violations [count_violations $report_dir/11_spare_route_drc.rpt]"
write_def $::env(OUT).def
