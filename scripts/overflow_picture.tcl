set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(IN).def

# The rails and straps would hide the M2 wires, so this copy in memory loses them.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# GCELL
# The first GCELL line of scripts/overflow_gcells.tcl
set file [open $::env(GCELLS)]
set text [read $file]
close $file
if {![regexp -line {^GCELL ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) } $text -> x0 y0 x1 y1]} {
    error "no GCELL line in $::env(GCELLS)"
}

# VIEW
# Cells, SRAM outlines and the M2 wires around the gcell. The gcell's place in the picture, in
# pixels from the top left corner, is printed for the frame that make draws on it.
set margin_x 9.0
set margin_y 5.0
set width 800
save_image -area [list [expr {$x0 - $margin_x}] [expr {$y0 - $margin_y}] [expr {$x1 + $margin_x}] \
    [expr {$y1 + $margin_y}]] -width $width -display_option {Layers/* false} -display_option {Layers/M2 true} \
    $::env(OUT)
set scale [expr {$width / ($x1 - $x0 + 2 * $margin_x)}]
puts [format "FIGURE gcell_pixels %d,%d %d,%d" [expr {round($margin_x * $scale)}] [expr {round($margin_y * $scale)}] \
    [expr {round(($x1 - $x0 + $margin_x) * $scale)}] [expr {round(($y1 - $y0 + $margin_y) * $scale)}]]
