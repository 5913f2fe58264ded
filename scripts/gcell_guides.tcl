read_db $::env(IN).odb

# GCELLS
# The GCELL lines of scripts/overflow_gcells.tcl, in microns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(GCELLS)]
set boxes {}
foreach line [split [read $file] \n] {
    if {[regexp {^GCELL ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) } $line -> x0 y0 x1 y1]} {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
}
close $file
if {![llength $boxes]} {
    error "no GCELL line in $::env(GCELLS)"
}

# NETS BY LAYER
# Nets whose global route guides in this database cover each gcell
set found {}
set guides 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        incr guides
        set box [$guide getBox]
        foreach gcell $boxes {
            lassign $gcell x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                dict lappend found "$gcell [[$guide getLayer] getName]" [$net getName]
            }
        }
    }
}
if {!$guides} {
    error "$::env(IN).odb holds no global route guides"
}
foreach gcell $boxes {
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set key "$gcell $layer"
        set names [expr {[dict exists $found $key] ? [lsort -unique [dict get $found $key]] : {}}]
        puts [format "GUIDES %s %s nets %d %s" [join [lmap value $gcell {format %.2f [expr {$value / double($dbu)}]}]] \
            $layer [llength $names] [join $names]]
    }
}
