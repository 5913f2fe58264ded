read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set placed [expr {[[lindex [$block getInsts] 0] isPlaced]}]
if {$placed} {
    estimate_parasitics -placement
}

# CELLS AND AREA
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_SL$} [$master getName]]} {
            incr slvt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

puts "FIGURE cells $cells"
puts "FIGURE cell_area_um2 [format %.1f $cell_area]"
puts "FIGURE macro_area_um2 [format %.1f $macro_area]"
puts "FIGURE core_area_um2 [format %.1f $core_area]"
puts "FIGURE utilization_pct [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
puts "FIGURE slvt_pct [format %.2f [expr {100.0 * $slvt / $cells}]]"

# TIMING
# Ideal clocks at SS, with the derates and uncertainties of the functional constraints.
foreach clock {clk_ch clk_svc clk_ring} {
    set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        puts "FIGURE wns_${clock}_ps [format %.1f [get_property [lindex $paths 0] slack]]"
    }
}
puts "FIGURE wns_ps [format %.1f [worst_slack -max]]"
puts "FIGURE tns_ps [format %.1f [total_negative_slack -max]]"
puts "FIGURE worst_hold_ps [format %.1f [worst_slack -min]]"

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
check_setup -verbose
