read_db $::env(IN).odb
source flow/libraries.tcl

# TIMING AT SS
# The routed layout with its own extraction and the grade's functional constraints, which
# carry the 5% derates of sign-off.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "FIGURE setup_slack_ps [format %.1f [worst_slack -max]]"

# WORST SETUP SLACK OF EVERY CELL
# The worst of slack_max over all pins of a cell. A cell with no timed path through any pin,
# such as a tie cell or a spare gate, is written as INF. Clock buffers carry the slack of the
# paths that they launch. The last line gives the row count, so that a file cut short is seen.
set output [open $::env(OUT) w]
puts $output "instance\tmaster\tslack_ps"
set rows 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_hierarchical] || [string match {*TAPCELL*} $master]
            || [regexp {^(FILLER|DECAP)} $master]} {
        continue
    }
    set worst Inf
    foreach pin [get_pins -of_objects $cell] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst == Inf} {
        set worst INF
    } else {
        set worst [format %.1f $worst]
    }
    puts $output [format "%s\t%s\t%s" [string map {\\ ""} [get_full_name $cell]] $master $worst]
    incr rows
}
puts $output "end\t$rows"
close $output
puts "FIGURE cells_timed $rows"
