source flow/overflow_check.tcl

# GCELLS OVER CAPACITY
# Each gcell that the congestion report names, with its capacity and usage, as one GCELL line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near [expr {[info exists ::env(NEAR)] ? $::env(NEAR) : 3}]
set report [open $::env(OUT)/congestion.rpt]
set gcells {}
foreach line [split [read $report] \n] {
    if {[regexp {violation type:\s*(\w+)} $line -> direction]} {
        set entry [dict create direction [string tolower $direction]]
    } elseif {[regexp {srcs:(.*)} $line -> sources]} {
        dict set entry nets [regsub -all {net:} [string trim $sources] ""]
    } elseif {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage over]} {
        dict set entry capacity $capacity
        dict set entry usage $usage
        dict set entry over $over
    } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
        dict set entry box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        lappend gcells $entry
    }
}
close $report
puts "FIGURE gcells_over [llength $gcells]"

proc microns {value} {
    return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box a0 b0 a1 b1
    return [expr {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0}]
}

proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} {
        return top
    }
    if {[lindex $parts 0] eq "u_datapath"} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

# Units of the named cells (registers, SRAMs, clock gates) that an unnamed cell drives, found
# forward through at most eight levels of unnamed logic
proc units_driven {inst} {
    set units {}
    set front [list $inst]
    set seen [dict create [$inst getName] 1]
    for {set level 0} {$level < 8 && [llength $front]} {incr level} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach sink [[$iterm getNet] getITerms] {
                    set other [$sink getInst]
                    set name [$other getName]
                    if {[dict exists $seen $name]} {
                        continue
                    }
                    dict set seen $name 1
                    set unit [unit_of $name]
                    if {$unit ne "top"} {
                        dict set units $unit 1
                    } else {
                        lappend next $other
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $units]
}

# GUIDES THROUGH EACH GCELL
# Nets by layer whose global route guides cover the gcell, from the re-route just made.
set guide_nets {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        foreach entry $gcells {
            if {[overlaps [dict get $entry box] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                dict lappend guide_nets "[dict get $entry box] $layer" [$net getName]
            }
        }
    }
}

foreach entry $gcells {
    lassign [dict get $entry box] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    puts [format "GCELL %s %s %s %s %s capacity %d usage %d over %d nets %d" [microns $x0] [microns $y0] \
        [microns $x1] [microns $y1] [dict get $entry direction] [dict get $entry capacity] \
        [dict get $entry usage] [dict get $entry over] [llength [dict get $entry nets]]]
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set key "[dict get $entry box] $layer"
        set names [expr {[dict exists $guide_nets $key] ? [lsort -unique [dict get $guide_nets $key]] : {}}]
        puts "LAYER $layer nets [llength $names] [join $names]"
    }

    # Nets of the report
    # Each with its kind, rule, driver, sinks, bounding box, and whether it ends in the gcell or
    # passes through it.
    foreach name [dict get $entry nets] {
        set net [$block findNet $name]
        set driver -
        set ends 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]([[[$iterm getInst] getMaster] getName])"
            } else {
                incr sinks
            }
            lassign [$iterm getAvgXY] found x y
            if {$found && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                incr ends
            }
        }
        set rule [$net getNonDefaultRule]
        set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
        set layers {}
        foreach layer {M2 M3 M4 M5 M6 M7} {
            set key "[dict get $entry box] $layer"
            if {[dict exists $guide_nets $key] && $name in [dict get $guide_nets $key]} {
                lappend layers $layer
            }
        }
        set box [$net getTermBBox]
        puts [format "NET %s %s %s driver %s sinks %d pins_in_gcell %d layers %s span %s %s %s %s" $name \
            [$net getSigType] $rule $driver $sinks $ends [join $layers ,] [microns [$box xMin]] \
            [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }

    # Cells beside the gcell
    # Standard cells that overlap a window of NEAR gcells each side, with their signal pins, against
    # the pin density of the whole core outside the macros. An unnamed cell counts under the
    # units that it drives.
    set window [list [expr {$x0 - $near * $width}] [expr {$y0 - $near * $width}] \
        [expr {$x1 + $near * $width}] [expr {$y1 + $near * $width}]]
    set cells 0
    set pins 0
    set masters {}
    set units {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        if {![overlaps $window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            continue
        }
        incr cells
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                incr pins
            }
        }
        dict incr masters [$master getName]
        set unit [unit_of [$inst getName]]
        if {$unit eq "top"} {
            set unit [join [lsort [units_driven $inst]] +]
        }
        dict incr units [expr {$unit eq "" ? "none" : $unit}]
    }
    lassign $window w0 v0 w1 v1
    set area [expr {($w1 - $w0) * ($v1 - $v0) / double($dbu * $dbu)}]
    puts [format "CELLS window %s %s %s %s cells %d pins %d pins_per_um2 %.1f" [microns $w0] [microns $v0] \
        [microns $w1] [microns $v1] $cells $pins [expr {$pins / $area}]]
    foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
        puts "MASTER $master $count"
    }
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
        puts "UNIT $unit $count"
    }

    # Macros beside the gcell
    # Distance from the gcell to each SRAM within twenty gcells, and the SRAM edge that faces it.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $x1, $x0 - [$box xMax], 0)}]
        set dy [expr {max([$box yMin] - $y1, $y0 - [$box yMax], 0)}]
        if {max($dx, $dy) > 20 * $width} {
            continue
        }
        set edge [expr {$y0 >= [$box yMax] ? "north" : $y1 <= [$box yMin] ? "south" : $x0 >= [$box xMax] ? "east" : "west"}]
        puts [format "MACRO %s %s %s edge %s away x %s y %s box %s %s %s %s" [string map {\\ ""} [$inst getName]] \
            [[$inst getMaster] getName] [$inst getOrient] $edge [microns $dx] [microns $dy] \
            [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }

    # Supply wires in the gcell
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        set wires {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} {
                    continue
                }
                if {[overlaps [dict get $entry box] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]} {
                    dict incr wires [[$wire getTechLayer] getName]
                }
            }
        }
        dict for {layer count} $wires {
            puts "SUPPLY [$net getName] $layer wires $count"
        }
    }
}

# CORE AVERAGE
set pins 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            incr pins
        }
    }
}
set core [$block getCoreArea]
set area [expr {([$core getDX] * double([$core getDY]) - $macro_area) / ($dbu * $dbu)}]
puts [format "CORE pins %d area_um2 %.0f pins_per_um2 %.1f" $pins $area [expr {$pins / $area}]]
