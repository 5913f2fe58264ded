# SCHEDULE TABLE
# A dict of group name to a dict of the table's columns. The table has no quoted fields.
proc read_clock_schedule {path} {
    set file [open $path]
    set header [split [gets $file] ,]
    set schedule [dict create]
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        set row [dict create]
        foreach key $header value [split $line ,] {
            dict set row $key $value
        }
        dict set schedule [dict get $row group] $row
    }
    close $file
    return $schedule
}

# CLOCK PINS AND ARRIVALS
proc clock_pins {insts} {
    lmap inst $insts {
        expr {[[$inst getMaster] isBlock] ? "[$inst getName]/clk" : "[$inst getName]/CLK"}
    }
}

# The rising edge's arrival midway between early and late, as the port budgets count it.
proc pin_arrival {name} {
    set pin [get_pins $name]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean_arrival {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [pin_arrival $name]}]
    }
    expr {$sum / [llength $names]}
}

proc iterm_center {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# TREE BUFFERS
# Output pin and place of every buffer of a clock's tree ahead of its clock gates, as a flat
# list of name, x and y.
proc tree_buffer_outputs {port} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            lappend found "[$inst getName]/Y" {*}[iterm_center $output]
            lappend nets [$output getNet]
        }
    }
    return $found
}

# The buffer that feeds the SRAM clock gates from the clk_ch pin is not the tree's root.
proc tree_root {port} {
    foreach iterm [input_iterms [[[ord::get_db_block] findBTerm $port] getNet]] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
            && ![string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    error "no tree buffer at $port"
}

proc place_clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# CLOCK CHAINS
# A chain of buffers on a straight line from the given net's place to one clock pin, replacing
# the chain of the same name that the pin had. Buffers and nets take different names, since a
# Verilog netlist can't give one name to a cell and a wire.
proc build_clock_chain {buffer_prefix net_prefix source_net from_x from_y clock_pin count master {first_at_source 0}} {
    set block [ord::get_db_block]
    set old_insts {}
    foreach inst [$block getInsts] {
        if {[string match "${buffer_prefix}_*" [$inst getName]]} {
            lappend old_insts $inst
        }
    }
    set old_nets {}
    foreach net [$block getNets] {
        if {[string match "${net_prefix}_*" [$net getName]]} {
            lappend old_nets $net
        }
    }
    foreach inst $old_insts {
        odb::dbInst_destroy $inst
    }
    foreach net $old_nets {
        odb::dbNet_destroy $net
    }
    $clock_pin disconnect
    lassign [iterm_center $clock_pin] to_x to_y
    set net $source_net
    for {set stage 1} {$stage <= $count} {incr stage} {
        if {$first_at_source} {
            set share [expr {$count > 1 ? double($stage - 1) / ($count - 1) : 0.0}]
        } else {
            set share [expr {double($stage) / $count}]
        }
        set x [expr {$from_x + $share * ($to_x - $from_x)}]
        set y [expr {$from_y + $share * ($to_y - $from_y)}]
        set buffer [place_clock_buffer $master "${buffer_prefix}_$stage" $x $y]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${net_prefix}_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
    }
    $clock_pin connect $net
}

# An SRAM's chain starts beside its clock gate, so that the gate drives one short wire.
proc build_sram_chain {index source_net from_x from_y sram count master} {
    build_clock_chain "sram_clock_buffer_$index" "sram_clock_$index" $source_net $from_x $from_y \
        [$sram findITerm clk] $count $master 1
}

# GROUP REPORT
# Mean, spread and extremes of each clk_ch group against the schedule, at the current scene.
proc report_clock_schedule {schedule} {
    set groups [clock_groups]
    set core_mean [mean_arrival [clock_pins [dict get $groups ch_core]]]
    foreach group {ch_core ch_io ch_sram} {
        set arrivals [lmap name [clock_pins [dict get $groups $group]] {pin_arrival $name}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set offset [expr {$mean - $core_mean}]
        puts [format "CLOCK %-8s pins %5d mean %6.1f offset %6.1f (schedule %4d) min %6.1f max %6.1f skew %5.1f (target %d)" \
            $group [llength $arrivals] $mean $offset [dict get $schedule $group offset_ps] \
            $low $high [expr {$high - $low}] [dict get $schedule $group skew_target_ps]]
    }
}

