read_db $::env(IN).odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CLOCK GATE ENABLES
# The worst setup and hold path into the enable pin of every clock gate at SS, with its
# start, and the gate's clock pin arrival.
set output [open $::env(OUT) w]
puts $output "gate\tsetup_ps\thold_ps\tclock_pin_ps\tstartpoint"
set rows 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set pin [get_pins "$name/ENA"]
    set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set hold [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$setup eq "" || $hold eq ""} {
        error "no path into $name/ENA"
    }
    puts $output [format "%s\t%.1f\t%.1f\t%.1f\t%s" [string map {\\ ""} $name] [get_property $setup slack] \
        [get_property $hold slack] [get_property [get_pins "$name/CLK"] arrival_max_rise] \
        [get_full_name [get_property $setup startpoint]]]
    incr rows
}
puts $output "end\t$rows"
close $output
