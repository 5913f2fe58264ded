# JUMP PRICE
# A jump from one leaf cluster to another costs its wire in microns, and the weight for each
# picosecond of hold skew over the allowance. The skew is taken at SS, where the allowance of
# 8 ps is about 5 ps at FF. Links between clusters start to take hold buffers at about 8 ps
# there.
set skew_allowance 8.0
set skew_weight 3.0
set improve_passes 6

# The driver of a net, an ITerm or a BTerm, or NULL
proc scan_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# The flop output or port behind a net, through the buffers and inverters of repair
proc scan_source {net} {
    while 1 {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Output pins of the tree from a clock net up to the port, leaf first
proc clock_path {net} {
    set pins {}
    while 1 {
        set driver [scan_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return $pins
        }
        set inst [$driver getInst]
        lappend pins "[$inst getName]/[[$driver getMTerm] getName]"
        set net [[$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
}

proc rise_arrival {pin side} {
    get_property [get_pins $pin] arrival_${side}_rise
}

# Late less early arrival at a pin of the tree, the credit of two paths that share it
proc spread {pin} {
    global spread_of
    if {![info exists spread_of($pin)]} {
        set spread_of($pin) [expr {[rise_arrival $pin max] - [rise_arrival $pin min]}]
    }
    return $spread_of($pin)
}

proc jump_cost {clusters from to} {
    global skew_allowance skew_weight
    set launch [dict get $clusters $from]
    set capture [dict get $clusters $to]
    set credit 0.0
    foreach pin [dict get $launch path] {
        if {$pin in [dict get $capture path]} {
            set credit [spread $pin]
            break
        }
    }
    set skew [expr {[dict get $capture late] - [dict get $launch early] - $credit}]
    set wire [expr {abs([dict get $capture x] - [dict get $launch x]) + abs([dict get $capture y] - [dict get $launch y])}]
    expr {$wire + $skew_weight * max(0.0, $skew - $skew_allowance)}
}

proc link_wire {launch capture} {
    lassign [iterm_center [$launch findITerm QN]] x0 y0
    lassign [iterm_center [$capture findITerm SI]] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# PRESENT CHAINS
# Each scan input traced back to the flop or port that drives it.
set successor [dict create]
set heads [dict create]
set old_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set si_net [[$inst findITerm SI] getNet]
    set driver [scan_driver $si_net]
    if {$driver ne "NULL" && ![string match *dbBTerm* $driver]} {
        lappend old_cells [[$driver getInst] getName]
    }
    set source [scan_source $si_net]
    if {$source eq "NULL"} {
        error "[$inst getName]/SI has no driver"
    } elseif {[string match *dbBTerm* $source]} {
        dict set heads [$source getName] $inst
    } else {
        dict set successor [[$source getInst] getName] $inst
    }
}

set group_of [dict create]
dict for {group insts} [clock_groups] {
    foreach inst $insts {
        dict set group_of [$inst getName] $group
    }
}

# The chains were stitched by location before the tree existed, so about half of their links
# join flops of two leaf buffers and see the derated clock of two branches. Each chain is
# ordered again, with the same flops and ports, one leaf cluster after the other.
set chain_file [open $::env(OUT).chains w]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {![dict exists $heads [$scan_in getName]]} {
        error "scan_in\[$chain\] reaches no scan flop"
    }
    set members [list [dict get $heads [$scan_in getName]]]
    while {[dict exists $successor [[lindex $members end] getName]]} {
        lappend members [dict get $successor [[lindex $members end] getName]]
    }
    set tail_pin [scan_source [$scan_out getNet]]
    if {$tail_pin eq "NULL" || [string match *dbBTerm* $tail_pin] || [$tail_pin getInst] ne [lindex $members end]} {
        error "chain $chain does not end at scan_out\[$chain\]"
    }

    # LEAF CLUSTERS
    # Flops grouped by the driver of their clock net, each cluster with its centre, mean early
    # and late arrival, and its path up the tree.
    set cluster_flops [dict create]
    set clusters [dict create]
    foreach inst $members {
        set clock_net [[$inst findITerm CLK] getNet]
        set leaf [[[scan_driver $clock_net] getInst] getName]
        if {![dict exists $cluster_flops $leaf]} {
            dict set clusters $leaf path [clock_path $clock_net]
        }
        dict lappend cluster_flops $leaf $inst
    }
    dict for {leaf flops} $cluster_flops {
        set count [llength $flops]
        foreach key {x y early late} {
            set $key 0.0
        }
        foreach inst $flops {
            lassign [iterm_center [$inst findITerm CLK]] flop_x flop_y
            set x [expr {$x + $flop_x / $count}]
            set y [expr {$y + $flop_y / $count}]
            set early [expr {$early + [rise_arrival "[$inst getName]/CLK" min] / $count}]
            set late [expr {$late + [rise_arrival "[$inst getName]/CLK" max] / $count}]
        }
        foreach key {x y early late} {
            dict set clusters $leaf $key [set $key]
        }
    }
    set leaves [dict keys $clusters]
    set costs [dict create]
    foreach from $leaves {
        foreach to $leaves {
            if {$from ne $to} {
                dict set costs $from,$to [jump_cost $clusters $from $to]
            }
        }
    }

    # CLUSTER ORDER
    # Start at the cluster nearest scan_in and take the cheapest next cluster each time. Then
    # move single clusters and runs of two or three to wherever the sequence gets cheaper.
    set port_box [[lindex [$scan_in getBPins] 0] getBBox]
    set port_x [expr {[$port_box xCenter] / double($dbu)}]
    set port_y [expr {[$port_box yCenter] / double($dbu)}]
    set start [lindex [lsort -real -index 1 [lmap leaf $leaves {
        list $leaf [expr {abs([dict get $clusters $leaf x] - $port_x) + abs([dict get $clusters $leaf y] - $port_y)}]
    }]] 0 0]
    set sequence [list $start]
    set left [lsearch -all -inline -not -exact $leaves $start]
    while {[llength $left]} {
        set from [lindex $sequence end]
        set next [lindex [lsort -real -index 1 [lmap to $left {list $to [dict get $costs $from,$to]}]] 0 0]
        lappend sequence $next
        set left [lsearch -all -inline -not -exact $left $next]
    }

    for {set pass 0} {$pass < $improve_passes} {incr pass} {
        set gained 0
        foreach length {1 2 3} {
            for {set first 1} {$first + $length <= [llength $sequence]} {incr first} {
                set last [expr {$first + $length - 1}]
                set head [lindex $sequence $first]
                set end [lindex $sequence $last]
                set before [lindex $sequence $first-1]
                set after [lindex $sequence $last+1]
                set saving [dict get $costs $before,$head]
                if {$after ne ""} {
                    set saving [expr {$saving + [dict get $costs $end,$after] - [dict get $costs $before,$after]}]
                }
                set rest [lreplace $sequence $first $last]
                set best_gain 0.01
                set best_place {}
                for {set place 1} {$place <= [llength $rest]} {incr place} {
                    set previous [lindex $rest $place-1]
                    set following [lindex $rest $place]
                    set added [dict get $costs $previous,$head]
                    if {$following ne ""} {
                        set added [expr {$added + [dict get $costs $end,$following] - [dict get $costs $previous,$following]}]
                    }
                    if {$saving - $added > $best_gain} {
                        set best_gain [expr {$saving - $added}]
                        set best_place $place
                    }
                }
                if {$best_place ne ""} {
                    set sequence [linsert $rest $best_place {*}[lrange $sequence $first $last]]
                    set gained 1
                }
            }
        }
        if {!$gained} {
            break
        }
    }

    # FLOP ORDER
    # Nearest neighbour inside each cluster, from the end of the previous link.
    set order {}
    set from_x $port_x
    set from_y $port_y
    foreach leaf $sequence {
        set left [dict get $cluster_flops $leaf]
        while {[llength $left]} {
            set next [lindex [lsort -real -index 1 [lmap inst $left {
                lassign [iterm_center [$inst findITerm SI]] x y
                list $inst [expr {abs($x - $from_x) + abs($y - $from_y)}]
            }]] 0 0]
            lappend order $next
            set left [lsearch -all -inline -not -exact $left $next]
            lassign [iterm_center [$next findITerm QN]] from_x from_y
        }
    }

    # A synchronizer's first stage must not end a chain, where scan_out would read it.
    set names [lmap inst $order {$inst getName}]
    set tail [lindex [lsearch -all -regexp -not $names {\.meta(\\?\[|\$|$)}] end]
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    # RESTITCH
    foreach inst $order {
        [$inst findITerm SI] disconnect
    }
    $scan_out disconnect
    [[lindex $order 0] findITerm SI] connect [$scan_in getNet]
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
    }
    $scan_out connect [[[lindex $order end] findITerm QN] getNet]
    puts $chain_file "$chain [dict get $group_of [[lindex $order 0] getName]] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"

    # CHAIN REPORT
    foreach name {members order} {
        set wire($name) 0.0
        set jumps($name) 0
        foreach previous [lrange [set $name] 0 end-1] inst [lrange [set $name] 1 end] {
            set wire($name) [expr {$wire($name) + [link_wire $previous $inst]}]
            incr jumps($name) [expr {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
        }
    }
    puts [format "chain %2d, %d flops in %d leaf clusters, links between clusters %d before and %d after, scan wire %.0f um before and %.0f um after" \
        $chain [llength $order] [llength $leaves] $jumps(members) $jumps(order) $wire(members) $wire(order)]
}
close $chain_file

# LEFTOVER REPAIR CELLS
# Buffers and inverters that placement repair had put on the old links now drive nothing.
set removed 0
foreach name [lsort -unique $old_cells] {
    set inst [$block findInst $name]
    while {$inst ne "NULL" && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set net [[$inst findITerm Y] getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            break
        }
        set driver [scan_driver [[$inst findITerm A] getNet]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set inst [expr {$driver eq "NULL" || [string match *dbBTerm* $driver] ? "NULL" : [$driver getInst]}]
    }
}
puts "scan reorder removed $removed repair cells left without loads"
