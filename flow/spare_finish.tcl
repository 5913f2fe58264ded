read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
set ::clock_tree_built 1
source flow/corners.tcl
source flow/reporting.tcl
source $::env(PLAN)
source $::env(ROUTES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# WIRES OF THE CHANGE
# Each changed net gets the router's wire, one path a segment, as the DEF reader would build it.
set encoder [odb::dbWireEncoder]
foreach entry $spare_routes {
    lassign $entry name segments
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        error "ECO: $name is missing or already has wire"
    }
    $encoder begin [odb::dbWire_create $net]
    foreach segment $segments {
        lassign $segment kind layer x y
        $encoder newPath [$tech findLayer $layer] ROUTED
        $encoder addPoint $x $y
        switch $kind {
            via {
                $encoder addTechVia [$tech findVia [lindex $segment 4]]
            }
            run {
                $encoder addPoint [lindex $segment 4] [lindex $segment 5]
            }
            rect {
                $encoder addRect {*}[lrange $segment 4 7]
            }
        }
    }
    $encoder end
}
puts "ECO wires written for [llength $spare_routes] nets"

# LAYOUT CHECKS
check_placement -verbose
drt::check_drc -output_file $report_dir/11_spare_final_drc.rpt
puts "FIGURE router_violations_filled [count_violations $report_dir/11_spare_final_drc.rpt]"
puts "FIGURE antenna_violations [check_antennas -report_file $report_dir/11_spare_antennas.rpt]"

# EXTRACTION AND TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
foreach scene {ss_func ff_func ss_shift ff_shift} {
    read_spef -corner $scene $::env(SPEF)
}
report_worst_slacks

# NEW PATHS
# The worst setup and hold slack over the four scenes through each used spare's output. A miss
# stops the stage, since repair may only reassign spares.
set misses 0
foreach entry $spare_cells {
    lassign $entry spare role pins
    set output [lindex [get_pins -of_objects [get_cells $spare] -filter "direction == output"] 0]
    set setup [get_property $output slack_max]
    set hold [get_property $output slack_min]
    puts [format "ECO slack %-24s setup %7.1f ps  hold %7.1f ps  (%s)" $spare $setup $hold $role]
    if {$setup < 0 || $hold < 0} {
        incr misses
    }
}
if {$misses} {
    error "ECO: $misses new paths miss setup or hold; reassign their spares"
}

# FINAL VIEWS
# The netlist leaves out the fill, which has no logic.
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $fillers $::env(OUT).v
