read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
set ::clock_tree_built 1
source flow/corners.tcl
source flow/reporting.tcl

set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# EXTRACTED PARASITICS
# One extraction serves SS and FF, since the kit has one set of wire rules. It is read for
# every scene, so that the fast corner does not keep estimated wires.
foreach scene {ss_func ff_func ss_shift ff_shift} {
    read_spef -corner $scene $::env(IN).spef
}
report_worst_slacks

# WHAT IS LEFT
proc electrical_misses {} {
    with_scan_enable_free {
        list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
    }
}
lassign [electrical_misses] slew_misses cap_misses fanout_misses
puts "FIGURE eco_slew_misses_before $slew_misses"
puts "FIGURE eco_cap_misses_before $cap_misses"
puts "FIGURE eco_fanout_misses_before $fanout_misses"

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
# The margins are those of the routed block's hand-off, 40 ps of setup on clk_ch at SS, and the
# 5 ps of hold that every earlier stage keeps. Setup keeps 6 ps more, since sign-off read the
# input port paths of fmt_zone 3.5 ps worse than this timer on a layout of release 1.6. Setup
# is repaired by sizing alone, as the global route stage has repaired it to 40 ps, and hold by
# buffers. Cells stay where they stand, so that the routing around them holds.
set setup_margin 46
set hold_margin 5
# Sign-off's extraction read slews up to 1.5% above this stage's, so electrical repair keeps
# 5% of each slew and capacitance limit in hand.
with_scan_enable_free {
    repair_design -slew_margin 5 -cap_margin 5
}
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_cell_moves -skip_placing_again -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

# CHANGES
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
set removed 0
foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set touched [dict create]
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach inst $added {
    puts "ECO added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
    puts "ECO resized [$inst getName] [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
}
puts "FIGURE eco_cells_added [llength $added]"
puts "FIGURE eco_cells_resized [llength $resized]"
puts "FIGURE eco_cells_removed $removed"
puts "FIGURE eco_nets_touched [dict size $touched]"

set spef [file rootname $::env(OUT)].spef
if {[llength $added] + [llength $resized] + $removed == 0} {
    # Nothing to repair: the routed layout and its extraction pass on as they are.
    puts "ECO nothing to repair"
    file copy -force $::env(IN).spef $spef
} else {
    # PLACEMENT OF THE CHANGED CELLS
    # Every other cell is locked, so that only new and resized cells move.
    set changed [dict create]
    foreach inst [concat $added $resized] {
        dict set changed [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $report_dir/10_eco_congestion.rpt

    # INCREMENTAL ROUTE
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/10_eco_drc.rpt -verbose 1
    puts "FIGURE router_violations [count_violations $report_dir/10_eco_drc.rpt]"
    puts "FIGURE antenna_violations [check_antennas -report_file $report_dir/10_eco_antennas.rpt]"

    # EXTRACTION AGAIN
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach scene {ss_func ff_func ss_shift ff_shift} {
        read_spef -corner $scene $spef
    }
}

lassign [electrical_misses] slew_misses cap_misses fanout_misses
puts "FIGURE eco_slew_misses_after $slew_misses"
puts "FIGURE eco_cap_misses_after $cap_misses"
puts "FIGURE eco_fanout_misses_after $fanout_misses"
report_worst_slacks
check_placement -verbose

global_connect
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
