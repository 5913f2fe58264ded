# SPARE CELL GROUPS
# Groups of spare cells for metal-only ECOs, on a grid over the standard-cell area and more
# densely over the units that change most (doc/plan.rst, Spare cells). Each group is put on free
# sites of two neighbouring rows, near its point, and fixed there as FIRM so that legalization
# moves the placed logic around it. Every input is tied through a routed net to the group's
# tie cell, and outputs are left open. The flops are clocked from the clk_ch root, so that the
# tree builder puts them on ch_core leaves, and the scan stitch that follows puts them in chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_pitch 21.6
set spare_registers_per_group 200
set spare_search 20.0
set spare_flops {
    flop_r0 SDFHx1_ASAP7_75t_R  flop_r1 SDFHx1_ASAP7_75t_R
    flop_l0 SDFHx1_ASAP7_75t_L  flop_l1 SDFHx1_ASAP7_75t_L
}
set spare_gates {
    tie     TIELOx1_ASAP7_75t_R
    nand2_r0 NAND2x1_ASAP7_75t_R  nand2_r1 NAND2x1_ASAP7_75t_R  nand2_l0 NAND2x1_ASAP7_75t_L
    nor2_r0  NOR2x1_ASAP7_75t_R   nor2_r1  NOR2x1_ASAP7_75t_R   nor2_l0  NOR2x1_ASAP7_75t_L
    inv_r0   INVx1_ASAP7_75t_R    inv_r1   INVx1_ASAP7_75t_R    inv_l0   INVx1_ASAP7_75t_L
    buf_r0   BUFx2_ASAP7_75t_R    buf_l0   BUFx2_ASAP7_75t_L
    xor2_r0  XOR2x1_ASAP7_75t_R   xor2_l0  XOR2x1_ASAP7_75t_L
    ao22_r0  AO22x1_ASAP7_75t_R   ao22_l0  AO22x1_ASAP7_75t_L
    aoi21_r0 AOI21x1_ASAP7_75t_R  oai21_l0 OAI21x1_ASAP7_75t_L
}
set spare_units {
    wedge_control u_datapath.u_wedge_ctrl.
    results       u_results.
    ring          u_ring_if.
    registers     u_regs.
    zone_tables   u_zone_tables.
}

# ROWS AND FIXED SITES
# Rows are cut around the macros, so a point with a row under it is standard-cell area. Taps,
# end caps and groups already placed block their sites.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set blocked [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc rows_near {y} {
    global rows
    set near {}
    foreach row $rows {
        lappend near [list [expr {abs([lindex $row 0] - $y)}] $row]
    }
    return [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
}

proc site_free {y x0 x1} {
    global blocked
    if {![dict exists $blocked $y]} {
        return 1
    }
    foreach span [dict get $blocked $y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}

# The first run of free sites, nearest to x, that takes width w in the nearest row to y
proc free_run {x y width} {
    global dbu spare_search
    set reach [expr {round($spare_search * $dbu)}]
    foreach row [rows_near $y] {
        lassign $row row_y row_x0 row_x1 orient site
        if {abs($row_y - $y) > $reach || $row_x1 - $row_x0 < $width} {
            continue
        }
        set start [expr {$row_x0 + round(($x - $width / 2 - $row_x0) / double($site)) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                if {$candidate >= $row_x0 && $candidate + $width <= $row_x1
                    && [site_free $row_y $candidate [expr {$candidate + $width}]]} {
                    return [list $candidate $row_y $orient $site]
                }
            }
        }
    }
    return {}
}

# One cell site of space between neighbours leaves their pins room for access.
proc place_run {group cells x y} {
    global db block blocked
    set masters [lmap {kind master} $cells {$db findMaster $master}]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [expr {[tcl::mathop::+ {*}[lmap master $masters {$master getWidth}]] + [llength $masters] * $site}]
    set run [free_run $x $y $width]
    if {$run eq {}} {
        error "spare group $group: no free run of [expr {$width / 1000.0}] um near $x $y"
    }
    lassign $run run_x run_y orient
    set created {}
    foreach {kind master_name} $cells master $masters {
        set inst [odb::dbInst_create $block $master "spare_${group}_$kind"]
        $inst setOrient $orient
        $inst setLocation $run_x $run_y
        $inst setPlacementStatus FIRM
        lappend created $inst
        set run_x [expr {$run_x + [$master getWidth] + $site}]
    }
    dict lappend blocked $run_y [list [lindex $run 0] $run_x]
    return $created
}

# POINTS
# The grid at the pitch, each point moved to the nearest row within half a pitch, which takes
# the channels between the zone SRAMs too. A moved point is dropped within 0.75 of a pitch of
# a point already kept, so that a channel gets one group at each height and not two. Then one
# more point per 200 registers of each dense unit, at the mean of that share of its registers
# taken along the unit's longer side.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set kept {}
set moved {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        set best {}
        foreach row [rows_near $y] {
            lassign $row row_y row_x0 row_x1
            if {abs($row_y - $y) > $pitch / 2} {
                break
            }
            set row_x [expr {min(max($x, $row_x0), $row_x1)}]
            set distance [expr {hypot($row_x - $x, $row_y - $y)}]
            if {$distance <= $pitch / 2 && ($best eq {} || $distance < [lindex $best 0])} {
                set best [list $distance $row_x $row_y]
            }
        }
        if {$best eq {}} {
            continue
        } elseif {[lindex $best 0] == 0} {
            lappend kept [lrange $best 1 2]
        } else {
            lappend moved [lrange $best 1 2]
        }
    }
}
foreach point $moved {
    lassign $point x y
    set crowded 0
    foreach other $kept {
        if {hypot([lindex $other 0] - $x, [lindex $other 1] - $y) < 0.75 * $pitch} {
            set crowded 1
            break
        }
    }
    if {!$crowded} {
        lappend kept $point
    }
}
set points [lmap point $kept {list grid {*}$point}]

set unit_registers [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    foreach {unit prefix} $spare_units {
        if {[string first $prefix [$inst getName]] == 0} {
            lassign [$inst getLocation] x y
            dict lappend unit_registers $unit [list $x $y]
        }
    }
}
foreach {unit prefix} $spare_units {
    set located [dict get $unit_registers $unit]
    set xs [lmap point $located {lindex $point 0}]
    set ys [lmap point $located {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set located [lsort -integer -index $axis $located]
    set count [llength $located]
    set shares [expr {($count + $spare_registers_per_group - 1) / $spare_registers_per_group}]
    for {set share 0} {$share < $shares} {incr share} {
        set part [lrange $located [expr {$share * $count / $shares}] [expr {($share + 1) * $count / $shares - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / double([llength $part]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part]))}]
        lappend points [list $unit $x $y]
    }
}

# SCAN ENABLE LEAVES
# scan_en is already buffered, so a spare flop takes the SE net of the nearest scan flop.
set scan_enables {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend scan_enables [list $x $y [[$inst findITerm SE] getNet]]
    }
}

proc nearest_scan_enable {x y} {
    global scan_enables
    set best {}
    foreach entry $scan_enables {
        lassign $entry flop_x flop_y net
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    return [lindex $best 1]
}

# GROUPS
# Flops in the row nearest the point and gates in the row above it. Inputs go to the group's
# tie net, SE to the nearest scan enable leaf and CLK to the clk_ch root. Spare gates and tie
# nets are kept from repair; the flops are left free, since the tree builder stops on a flop
# it may not touch.
set clock [[$block findBTerm clk_ch] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach point $points {
    lassign $point reason x y
    set group [format g%02d $index]
    incr index
    set flops [place_run $group $spare_flops $x $y]
    set gates [place_run $group $spare_gates $x [expr {$y + $row_height}]]

    set tie_net [odb::dbNet_create $block "spare_${group}_tie_lo"]
    [[lindex $gates 0] findITerm L] connect $tie_net
    foreach inst [lrange $gates 1 end] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                $iterm connect $tie_net
            }
        }
    }
    foreach inst $gates {
        $inst setDoNotTouch 1
    }
    foreach inst $flops {
        [$inst findITerm D] connect $tie_net
        lassign [$inst getLocation] flop_x flop_y
        [$inst findITerm SE] connect [nearest_scan_enable $flop_x $flop_y]
        [$inst findITerm CLK] connect $clock
    }
    $tie_net setDoNotTouch 1
    lassign [[lindex $flops 0] getLocation] flop_x flop_y
    puts [format "spare group %s %-13s point %.2f %.2f placed %.2f %.2f" $group $reason \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$flop_x / double($dbu)}] [expr {$flop_y / double($dbu)}]]
}
puts "spare groups: $index, cells: [expr {$index * ([llength $spare_flops] + [llength $spare_gates]) / 2}]"

# SUPPLIES
# The spares are made after the grid's global connection, so their supply pins join VDD and VSS
# here. Without it the placed database has 2,640 supply pins on no net until detailed placement.
global_connect
