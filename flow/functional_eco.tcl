read_db $::env(START).odb
source flow/libraries.tcl
source flow/settings.tcl
set ::clock_tree_built 1
source flow/corners.tcl
source flow/reporting.tcl
source flow/clock_groups.tcl
source $::env(PLAN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(PREFIX)
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# START STATE
# Cells and routed wire of every net, to report what the ECO adds, removes and routes again.
set start_masters [dict create]
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

# Every segment, patch and via of the wire with its layer and box. The list is sorted because
# the router may write an unchanged wire in another order.
proc wire_shape {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set shape [odb::dbShape]
    set shape_iterator [odb::dbWireShapeItr]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getName]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [lsort $shapes]
}

set start_wires [dict create]
foreach net [$block getNets] {
    dict set start_wires [$net getName] [wire_shape $net]
}

global_route -start_incremental

# NAMES
# The database keeps the brackets of register names escaped, as synthesis wrote them, and
# parasitics are matched to instances by those names.
proc database_name {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

# NETS OF THE PLAN
# A source is a new net, an output pin of a kept or new cell, or a port. An input port's loads
# sit behind its port buffer, so new logic is hung on the buffer's output.
proc pin_net {inst_name pin} {
    set block [ord::get_db_block]
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} {
        error "ECO: $inst_name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $inst_name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::prefix[string map {. _ [ _ ] _ $ _} $inst_name]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc source_net {source} {
    set block [ord::get_db_block]
    switch [lindex $source 0] {
        net {
            set name [lindex $source 1]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            return [pin_net [lindex $source 1] [lindex $source 2]]
        }
        port {
            set net [[$block findBTerm [lindex $source 1]] getNet]
            set loads [input_iterms $net]
            if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getInst] getMaster] getName]]} {
                return [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    error "ECO: unknown source $source"
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts "ECO connected [$inst getName]/$pin [$net getName]"
}

# NEW REGISTERS
# Each is made the scan flop of the same drive and flavour at once, as the scan stage does.
set new_registers {}
foreach entry $eco_new_registers {
    lassign $entry name master clock
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive flavour]} {
        error "ECO: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour] [database_name $name]]
    dict set new_registers $name $clock
    puts "ECO added $name [[$inst getMaster] getName]"
}

# NEW LOGIC
set new_logic {}
foreach entry $eco_new_logic {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "ECO: $name of $master cannot be made"
    }
    lappend new_logic [list $inst $pins]
    puts "ECO added $name $master"
}
foreach entry $new_logic {
    lassign $entry inst pins
    foreach {pin source} $pins {
        connect_pin $inst $pin [source_net $source]
    }
}

# CHANGED INPUTS
set rewired_nets {}
foreach entry $eco_connections {
    lassign $entry name pin source
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        error "ECO: $name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend rewired_nets [$iterm getNet]
    }
    connect_pin $inst $pin [source_net $source]
}

# LOGIC THAT DRIVES NOTHING
# Only logic behind the inputs that the ECO rewired is looked at, and it is removed back to the
# first cell that still drives something, with the nets that it leaves without pins.
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [input_iterms $net]] || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return {}
}

# Candidates go by name, since a cell may be reached twice and be gone the second time.
set removed {}
set candidates [lmap net $rewired_nets {
    set driver [net_driver $net]
    if {$driver eq {}} {
        continue
    }
    $driver getName
}]
while {[llength $candidates]} {
    set candidates [lassign $candidates name]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register [$master getName]] || [regexp {^ICG} [$master getName]]} {
        continue
    }
    if {![drives_nothing $inst]} {
        continue
    }
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    lappend removed [list $name [$master getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        } else {
            set driver [net_driver $net]
            if {$driver ne {}} {
                lappend candidates [$driver getName]
            }
        }
    }
}
foreach entry $removed {
    puts "ECO removed [join $entry]"
}

# CLOCKS
# A new register takes the leaf net of the nearest register that its clock source already
# reaches in the same skew group, so it joins a leaf buffer of the built tree.
set groups [clock_groups]
set core_names [dict create]
foreach inst [dict get $groups ch_core] {
    dict set core_names [$inst getName] 1
}

# The sinks that a clock port or a clock gate's output reaches through tree buffers alone, so
# that a register on the ungated clock never takes a gated leaf.
proc tree_sinks {source} {
    set block [ord::get_db_block]
    if {[lindex $source 0] eq "port"} {
        set nets [list [[$block findBTerm [lindex $source 1]] getNet]]
    } else {
        set nets [list [[[find_inst [lindex $source 1]] findITerm GCLK] getNet]]
    }
    set sinks {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

# PLACEMENT
# Each new cell starts at the mean of the placed cells on its nets, taken in rounds so that
# cells between new cells follow, then only new cells are legalized into free sites.
set new_insts [concat [lmap name [dict keys $new_registers] {find_inst $name}] [lmap entry $new_logic {lindex $entry 0}]]
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[$neighbour getPlacementStatus] ne "NONE" || [dict exists $placed [$neighbour getName]]} {
                    set box [$neighbour getBBox]
                    lappend xs [$box xMin]
                    lappend ys [$box yMin]
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]]} {
        error "ECO: [$inst getName] has no placed neighbour"
    }
    $inst setPlacementStatus PLACED
}

# Clock and scan enable from the nearest register of the same source and group
proc distance {a b} {
    set one [$a getBBox]
    set other [$b getBBox]
    expr {abs([$one xMin] - [$other xMin]) + abs([$one yMin] - [$other yMin])}
}

set sinks_of [dict create]
dict for {name source} $new_registers {
    set inst [find_inst $name]
    set candidates {}
    if {![dict exists $sinks_of $source]} {
        dict set sinks_of $source [tree_sinks $source]
    }
    foreach sink [dict get $sinks_of $source] {
        if {![is_register [[$sink getMaster] getName]] || [dict exists $new_registers [$sink getName]]} {
            continue
        }
        if {![dict exists $core_names [$sink getName]] && [lindex $source 0] eq "port" && [lindex $source 1] eq "clk_ch"} {
            continue
        }
        lappend candidates [list [distance $inst $sink] $sink]
    }
    if {![llength $candidates]} {
        error "ECO: no register shares the clock of $name"
    }
    set nearest [lindex [lsort -integer -index 0 $candidates] 0 1]
    connect_pin $inst CLK [[$nearest findITerm CLK] getNet]
    set scan_enable [[$nearest findITerm SE] getNet]
    if {$scan_enable eq "NULL"} {
        error "ECO: [$nearest getName] has no scan enable"
    }
    connect_pin $inst SE $scan_enable
    puts "ECO clock $name from [[[$nearest findITerm CLK] getNet] getName] of [$nearest getName]"
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
    set box [$inst getBBox]
    puts "ECO placed [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}

# SCAN CHAINS
# Each new flop goes into the chain link, away from the chain's ends, that it lengthens least.
# A link end on another leaf net than the new flop's counts 20 um more, since the skew between
# two leaves is what the hold repair pads on a scan link. The link's scan input takes the new
# flop's output, and the new flop takes what drove it.
# A chain file line: index, group, length, head and tail, with the names as the database
# gives them.
set chains [dict create]
set chain_in [open $::env(CHAINS)]
foreach line [split [string trim [read $chain_in]] "\n"] {
    set fields [split $line " "]
    dict set chains [lindex $fields 0] $fields
}
close $chain_in

proc scan_driver {inst} {
    # The register whose output reaches this scan input, through any hold buffers
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return {}
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return {}
        }
        if {[is_register [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[lindex [input_iterms_of $driver] 0] getNet]
    }
    return {}
}

proc input_iterms_of {inst} {
    lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set iterm
    }
}

proc chain_of {inst chains} {
    # The chain's head, found by walking back along the scan inputs
    set seen 0
    set current $inst
    while {1} {
        set previous [scan_driver $current]
        if {$previous eq {}} {
            break
        }
        set current $previous
        if {[incr seen] > 100000} {
            error "ECO: the chain of [$inst getName] loops"
        }
    }
    dict for {chain fields} $chains {
        if {[lindex $fields 3] eq [$current getName]} {
            return $chain
        }
    }
    return {}
}

set core_chains [dict filter $chains script {chain fields} {expr {[lindex $fields 1] eq "ch_core"}}]
set links {}
foreach inst [dict get $groups ch_core] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set previous [scan_driver $inst]
    if {$previous ne {}} {
        lappend links [list $previous $inst]
    }
}

set other_leaf_cost [expr {20 * $dbu}]
dict for {name source} $new_registers {
    set inst [find_inst $name]
    set leaf [[$inst findITerm CLK] getNet]
    set best {}
    foreach link $links {
        lassign $link previous next
        set cost [expr {[distance $previous $inst] + [distance $inst $next] - [distance $previous $next]}]
        foreach end [list $previous $next] {
            if {[[$end findITerm CLK] getNet] ne $leaf} {
                set cost [expr {$cost + $other_leaf_cost}]
            }
        }
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $previous $next]
        }
    }
    lassign $best cost previous next
    set chain [chain_of $next $core_chains]
    if {$chain eq {}} {
        error "ECO: no ch_core chain holds [$next getName]"
    }
    set link_net [[$next findITerm SI] getNet]
    connect_pin $inst SI $link_net
    connect_pin $next SI [pin_net $name QN]
    set links [lsearch -all -inline -not -exact $links [list $previous $next]]
    lappend links [list $previous $inst] [list $inst $next]
    set fields [dict get $chains $chain]
    dict set chains $chain [lreplace $fields 2 2 [expr {[lindex $fields 2] + 1}]]
    puts "ECO scan $name into chain $chain between [$previous getName] and [$next getName], cost [expr {$cost / double($dbu)}] um"
}

set chain_out [open $::env(OUT).chains w]
dict for {chain fields} $chains {
    puts $chain_out [join $fields " "]
}
close $chain_out

# INCREMENTAL ROUTE
global_route -end_incremental -congestion_report_file $report_dir/9_eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/9_eco_drc.rpt -verbose 1
puts "FIGURE router_violations [count_violations $report_dir/9_eco_drc.rpt]"
puts "FIGURE antenna_violations [check_antennas -report_file $report_dir/9_eco_antennas.rpt]"

# EXTRACTION
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT).spef
foreach scene {ss_func ff_func ss_shift ff_shift} {
    read_spef -corner $scene $::env(OUT).spef
}
report_worst_slacks

# REPAIR OF THE NEW LOGIC
# The margins are those of the release's post-route repair. Every cell of the start and every
# net that reaches no new cell is dont_touch, so that repair sizes only new cells and buffers only
# the nets of the change.
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set change_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] in {CLK SE}} {
            continue
        }
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            dict set change_nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $change_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

set repair_masters [dict create]
foreach inst [$block getInsts] {
    dict set repair_masters [$inst getName] [[$inst getMaster] getName]
}
set setup_margin 40
set hold_margin 5
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $repair_masters $name]} {
        lappend repaired $inst
        lappend new_insts $inst
        puts "ECO added $name [[$inst getMaster] getName] in repair"
    } elseif {[dict get $repair_masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
        puts "ECO resized $name [dict get $repair_masters $name] -> [[$inst getMaster] getName]"
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

if {[llength $repaired]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repaired} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $report_dir/10_eco_repair_congestion.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/10_eco_repair_drc.rpt -verbose 1
    puts "FIGURE router_violations [count_violations $report_dir/10_eco_repair_drc.rpt]"
    puts "FIGURE antenna_violations [check_antennas -report_file $report_dir/10_eco_repair_antennas.rpt]"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(OUT).spef
    foreach scene {ss_func ff_func ss_shift ff_shift} {
        read_spef -corner $scene $::env(OUT).spef
    }
} else {
    puts "ECO nothing to repair"
}
puts "FIGURE eco_cells_repaired [llength $repaired]"

# WHAT CHANGED
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_masters [$inst getName]]} {
        incr added
    }
}

# A net that is new or removed counts as rerouted when it has a wire on the other side.
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set start_wire {}
    if {[dict exists $start_wires $name]} {
        set start_wire [dict get $start_wires $name]
    }
    if {$start_wire ne [wire_shape $net]} {
        puts "ECO rerouted $name"
        incr rerouted
    }
}
dict for {name start_wire} $start_wires {
    if {[$block findNet $name] ne "NULL"} {
        continue
    }
    puts "ECO net removed $name"
    if {[llength $start_wire]} {
        puts "ECO rerouted $name"
        incr rerouted
    }
}
puts "FIGURE eco_cells_added $added"
puts "FIGURE eco_cells_removed [llength $removed]"
puts "FIGURE eco_nets_rerouted $rerouted"

report_worst_slacks
check_placement -verbose

global_connect
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
