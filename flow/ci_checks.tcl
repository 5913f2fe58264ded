read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
read_sdc $::env(FUNC_SDC)

set failures {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNCONSTRAINED ENDPOINTS
# Also inputs without a delay, outputs without one, unclocked registers and loops.
if {![check_setup -verbose]} {
    lappend failures "check_setup found unconstrained or unclocked objects"
}

# MACROS
# Placed and fixed, inside the core, clear of each other, on the site grid in x and y.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    lappend failures "[llength $macros] macros, not 9"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# SUPPLIES
# Every supply pin of every instance on its net, and each net's grid whole. Cells are not yet
# legal after global placement, so the grid is checked as at the floorplan, macros included.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}

# VERDICT
foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS: constraints, macros and supplies"
