read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
read_sdc $::env(FUNC_SDC)

# SRAM CLOCK GATES
# Each SRAM's clock gate heads its branch beside the clk_ch root, which the tree builds at the
# clk_ch pin, and drives the branch's first buffer (flow/cts.tcl). The gates are fixed there,
# three to a row in the rows under the pin, before placement, so that their enable registers
# are placed beside them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set driver [[[$inst findITerm clk] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
            error "SRAM [$inst getName] has no clock gate"
        }
        lappend sram_gates [list [$inst getName] [$driver getInst]]
    }
}
set pin_box [[lindex [[$block findBTerm clk_ch] getBPins] 0] getBBox]
set rows_by_height {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$pin_box xCenter] - 5 * $dbu && [$box xMax] > [$pin_box xCenter] + 10 * $dbu} {
        lappend rows_by_height [list [$box yMin] $row]
    }
}
set rows_by_height [lsort -integer -decreasing -index 0 $rows_by_height]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set gate_index 0
foreach entry [lsort -index 0 $sram_gates] {
    set gate [lindex $entry 1]
    set row [lindex $rows_by_height [expr {$gate_index / 3}] 1]
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set site [[$row getSite] getWidth]
    set width [[$gate getMaster] getWidth]
    set x [expr {[$pin_box xCenter] + round((1.0 + ($gate_index % 3) * 1.4) * $dbu)}]
    set x [expr {[$row_box xMin] + $site * (($x - [$row_box xMin]) / $site)}]
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span $spans {
            if {[lindex $span 0] < $x + $width && $x < [lindex $span 1]} {
                set clear 0
                incr x $site
                break
            }
        }
    }
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    incr gate_index
}

# PLACEMENT
# The cells fill only a third of the area that the macros leave, so a low density spreads
# them over the bands that the floorplan gives each unit.
global_placement -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# SPARE CELLS
source flow/spare_cells.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
