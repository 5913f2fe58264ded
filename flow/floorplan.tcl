source flow/libraries.tcl

read_verilog $::env(NETLIST)
link_design oeiras_svd
read_sdc $::env(FUNC_SDC)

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

# ROWS AND TAPS
# A halo of 1.08 um keeps rows off the macros' pin edges.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# PINS
# Frozen with the outline where release 1.0 had them (flow/pins.csv, written from its final DEF
# by scripts/freeze_pins.py). The samples of each reader enter on the west edge beside its band
# between the coefficient SRAMs, the formatter, the ring, clk_ch and clk_ring on the north edge,
# the results and clk_svc on the east edge, and the scan pins on the south edge east of the
# zone row. clk_ch lies at release 1.0's centroid of its sinks, so that the trunk is shortest.
set table [open flow/pins.csv]
set placed {}
foreach line [lrange [split [string trim [read $table]] \n] 2 end] {
    lassign [split $line ,] pin layer x y width height
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $pin
}
close $table
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        error "port [get_full_name $port] is not in flow/pins.csv"
    }
}
if {[llength $placed] != [llength [get_ports *]]} {
    error "flow/pins.csv holds [llength $placed] pins for [llength [get_ports *]] ports"
}

write_db $::env(OUT).odb
write_def $::env(OUT).def
report_design_area
