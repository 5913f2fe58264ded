source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design oeiras_svd
read_sdc constraints/oeiras_svd_func.sdc

# OUTLINE
# The core is fixed at RTL freeze from the area of the first routed layout at 54%
# utilization with the macros counted, 1.5:1 with the long side east-west (doc/plan.rst,
# Floorplan). The height, the west and south edges and the margin are whole multiples of
# 2.16 um, on both the row grid and the M4 track grid onto which the macros are put, so that
# a macro can lie flush with the north, south and west edges. The width is 1.5 times the
# height, a whole number of 0.054 um sites; no macro touches the east edge.
set core_width 204.12
set core_height 136.08
set margin 2.16
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $margin}] [expr {$core_top + $margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
source flow/settings.tcl

# MACROS, COEFFICIENT SRAMS
# One beside each reader's band on the west edge, reader 0 flush with the north edge, pins
# facing east into the band. The zone row takes the south-west corner below them.
set macro_width 16.72
set og_height 42.0
set coef_height 21.6
set coef_gap [expr {($core_height - $og_height - 3 * $coef_height) / 3}]
foreach cell [get_cells -filter "ref_name == fakeram7_128x64"] {
    set name [get_full_name $cell]
    regexp {u_interp(\d)} $name -> reader
    set y [expr {$core_top - ($reader + 1) * $coef_height - $reader * $coef_gap}]
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
}

# MACROS, ZONE SRAMS
# A row flush with the south edge under the combiner: og_ram0..1 (the two banks' offsets and
# gains) at the west end, then each bank's seed pair. Each pair faces a shared channel, the
# west one mirrored (MY) with its pins east, and the backs of neighbouring pairs abut.
# The channel leaves rows of at least 15 um inside the halo, since narrower rows get no tap.
set channel 17.28
set slot_x [list $core_left]
foreach width_after {1 0 1 0 1} {
    lappend slot_x [expr {[lindex $slot_x end] + $macro_width + $width_after * $channel}]
}
foreach cell [get_cells -filter "ref_name =~ fakeram_256*"] {
    set name [get_full_name $cell]
    regexp {g_bank\[(\d)\]\.u_(og_ram|seed_ram_lo|seed_ram_hi)} $name -> bank kind
    set slot [expr {$kind eq "og_ram" ? $bank : [dict get {seed_ram_lo 2 seed_ram_hi 3} $kind] + 2 * $bank}]
    place_macro -macro_name $name -location [list [lindex $slot_x $slot] $core_bottom] \
        -orientation [expr {$slot % 2 ? "R0" : "MY"}]
}
set zone_row_right [expr {[lindex $slot_x end] + $macro_width}]

# ROWS AND TAPS
# A halo of 1.08 um keeps rows off the macros' pin edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# PINS, WEST
# Each reader's samples enter beside its own band, between the coefficient SRAMs.
for {set reader 0} {$reader < 3} {incr reader} {
    set names {}
    for {set bit [expr {7 * $reader}]} {$bit < 7 * $reader + 7} {incr bit} {
        lappend names "afe_sample\[$bit\]"
    }
    if {$reader == 1} {
        lappend names afe_valid
    }
    set high [expr {$core_top - ($reader + 1) * $coef_height - $reader * $coef_gap}]
    set low [expr {$high - $coef_gap}]
    set_io_pin_constraint -pin_names $names -region "left:$low-$high"
}

# PINS, NORTH, EAST AND SOUTH
# clk_ch starts in the middle of the north edge and moves to the centroid of its sinks after
# the first global placement. The scan pins stay east of the zone row.
set north [concat clk_ch clk_ring rst_ch_n rst_ring_n [lmap port [get_ports {fmt_* ring_*}] {get_full_name $port}]]
set_io_pin_constraint -pin_names $north -region top:*
set east [concat clk_svc rst_svc_n [lmap port [get_ports svc_*] {get_full_name $port}]]
set_io_pin_constraint -pin_names $east -region right:*
set south [lmap port [get_ports scan_*] {get_full_name $port}]
set_io_pin_constraint -pin_names $south -region "bottom:[expr {$zone_row_right + 2}]-$core_right"
place_pins -hor_layers M4 -ver_layers M5

write_db $::env(OUT).odb
write_def $::env(OUT).def
report_design_area
