read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
read_sdc $::env(FUNC_SDC)
source flow/clock_groups.tcl
source flow/clock_schedule.tcl
source flow/reporting.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set schedule [read_clock_schedule doc/skew_schedule.csv]

# SRAM CLOCK PINS
# The tree builder would put the nine SRAMs on a macro tree of their own, clocked far from
# the registers. Each SRAM's clock gate, fixed beside the clk_ch pin by the placement stage,
# leaves the clock net here with its SRAM, and joins the register tree after it is built.
set srams {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
        lappend srams $inst
        dict set sram_gates $inst $gate
        [$gate findITerm CLK] disconnect
        [$inst findITerm clk] disconnect
    }
}

# CLOCK WIRES
# Clock nets are routed on M5 to M7 (settings), so the tree is planned with M5's resistance
# and not the platform's average.
set_wire_rc -clock -layer M5

# TREES
# SLVT buffers keep the clk_ch insertion under its 350 ps cap. The router may add options of
# its own (tools/).
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use [concat $clock_buffers BUFx24_ASAP7_75t_SL]
set tree_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_SL -apply_ndr none {*}$tree_options
report_cts

# ROOT CHAINS
# A chain of buffers between a clock port and its tree's root brings the mean arrival at the
# given clock pins to a target. Three passes set the chain's length from the measured delay of
# a stage, and two more its buffers' drive. The closest chain is built again at the end.
set balance_masters {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

proc balance_root {port sink_pins target_command} {
    global block dbu balance_masters
    set root [tree_root $port]
    set port_net [[$block findBTerm $port] getNet]
    set port_box [[$block findBTerm $port] getBBox]
    set from_x [expr {[$port_box xCenter] / double($dbu)}]
    set from_y [expr {[$port_box yCenter] / double($dbu)}]
    set count 1
    set size 1
    set best {}
    foreach pass {1 2 3 4 5 6} {
        build_clock_chain "${port}_balance_buffer" "${port}_balance" $port_net $from_x $from_y \
            [$root findITerm A] $count [lindex $balance_masters $size]
        detailed_placement
        estimate_parasitics -placement
        set target [uplevel #0 $target_command]
        set mean [mean_arrival $sink_pins]
        puts [format "pass %d %s %d stages of %s, mean %.1f ps, target %.1f ps" $pass $port $count \
            [lindex $balance_masters $size] $mean $target]
        set miss [expr {abs($mean - $target)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss $count $size]
        }
        if {$pass < 4} {
            set start [pin_arrival "${port}_balance_buffer_1/A"]
            set stage_delay [expr {max(1.0, [pin_arrival "${port}_balance_buffer_$count/Y"] - $start) / $count}]
            if {$pass > 1 && $count != $last_count} {
                set stage_delay [expr {max(1.0, ($mean - $last_mean) / ($count - $last_count))}]
            }
            set last_count $count
            set last_mean $mean
            set count [expr {max(1, $count + round(($target - $mean) / $stage_delay))}]
        } elseif {$mean > $target + 4 && $size < [llength $balance_masters] - 1} {
            incr size
        } elseif {$mean < $target - 4 && $size > 0} {
            incr size -1
        }
    }
    lassign $best miss count size
    build_clock_chain "${port}_balance_buffer" "${port}_balance" $port_net $from_x $from_y \
        [$root findITerm A] $count [lindex $balance_masters $size]
    detailed_placement
    estimate_parasitics -placement
    puts [format "%s balanced with %d stages of %s, mean %.1f ps, target %.1f ps" $port $count \
        [lindex $balance_masters $size] [mean_arrival $sink_pins] [uplevel #0 $target_command]]
}

# SRAMS ON THE REGISTER TREE
# The tree reaches its second level near 135 ps, so no tree net near an SRAM is early enough
# for the ch_sram offset, and loading the trunk would delay every register. A buffer of their
# own at the clk_ch pin drives the nine SRAM clock gates beside it, and each gate drives a
# chain of its own to its SRAM, so that a closed gate also stops the chain. The buffer loads
# the pin, which the constraints drive with a BUFx2, so it goes in before the root balance below.
estimate_parasitics -placement
lassign [iterm_center [[tree_root clk_ch] findITerm A]] root_x root_y
set sram_root [place_clock_buffer BUFx4f_ASAP7_75t_SL sram_clock_buffer_root [expr {$root_x + 2.0}] $root_y]
[$sram_root findITerm A] connect [[$block findBTerm clk_ch] getNet]
set sram_root_net [odb::dbNet_create $block sram_clock_root]
$sram_root_net setSigType CLOCK
[$sram_root findITerm Y] connect $sram_root_net
dict for {sram gate} $sram_gates {
    [$gate findITerm CLK] connect $sram_root_net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
}

# PORT REGISTER ARRIVALS
# The 1.0 GHz product takes this layout, and its AFE, formatter, servo controller and ring were
# timed to the port register arrivals of release 1.3 (doc/port_arrivals_release13.csv). The
# SLVT repair leaves a tree some 10 ps shorter, so a chain ahead of the clk_ch root brings the
# ch_core mean, as this stage estimates it, to 203.7 ps: this stage's estimate on release 1.3's
# tree, whose extracted arrivals are that reference. clk_svc and clk_ring follow below.
set core_estimate_target 203.7
estimate_parasitics -placement
if {[mean_arrival [clock_pins [dict get [clock_groups] ch_core]]] < $core_estimate_target - 2.0} {
    balance_root clk_ch [clock_pins [dict get [clock_groups] ch_core]] [list expr $core_estimate_target]
}

# SRAM CHAINS
set chain_masters {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set chain_lengths {1 2 3 4}

proc build_sram_chains {} {
    global srams sram_gates stages sizes chain_masters
    foreach sram $srams {
        set gclk [[dict get $sram_gates $sram] findITerm GCLK]
        lassign [iterm_center $gclk] gate_x gate_y
        build_sram_chain [lsearch $srams $sram] [$gclk getNet] $gate_x $gate_y $sram \
            [dict get $stages $sram] [lindex $chain_masters [dict get $sizes $sram]]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Every chain is tried at every length and drive, all nine at once. The gates keep each chain's
# load off the others, and the chain that starts beside its gate comes earlier with more stages
# on a long wire, so no step rule finds the nearest arrival. Each SRAM keeps the length and drive
# that came closest to the target.
set best [dict create]
foreach count $chain_lengths {
    for {set size 0} {$size < [llength $chain_masters]} {incr size} {
        foreach sram $srams {
            dict set stages $sram $count
            dict set sizes $sram $size
        }
        build_sram_chains
        set core_mean [mean_arrival [clock_pins [dict get [clock_groups] ch_core]]]
        set target [expr {$core_mean + [dict get $schedule ch_sram offset_ps]}]
        foreach sram $srams {
            set arrival [pin_arrival "[$sram getName]/clk"]
            puts [format "try %s %d stages of %s at %.1f ps, target %.1f ps" [$sram getName] $count \
                [lindex $chain_masters $size] $arrival $target]
            set error [expr {abs($arrival - $target)}]
            if {![dict exists $best $sram] || $error < [lindex [dict get $best $sram] 0]} {
                dict set best $sram [list $error $count $size]
            }
        }
    }
}

dict for {sram entry} $best {
    lassign $entry error count size
    dict set stages $sram $count
    dict set sizes $sram $size
}
build_sram_chains
foreach sram $srams {
    puts [format "best %s %d stages of %s at %.1f ps, target %.1f ps" [$sram getName] [dict get $stages $sram] \
        [lindex $chain_masters [dict get $sizes $sram]] [pin_arrival "[$sram getName]/clk"] $target]
}
set_dont_touch [get_cells sram_clock_buffer_*]
foreach gate [dict values $sram_gates] {
    $gate setDoNotTouch 1
}

# SHIFT BALANCE
# In shift mode scan_clk drives all three trees, and the port budgets count from the mean
# arrival over all of them, which the clk_ch tree sets. The clk_svc and clk_ring trees are
# some 90 ps shorter, so their output ports and the paths between the domains would take hold
# buffers. A chain ahead of each root brings its mean to the clk_ch register mean, but no later
# than the estimate of release 1.3's arrivals above, since the servo controller and the ring of
# the 1.0 GHz product are timed to those. With more registers the clk_ch tree alone comes out
# later than that estimate, and following it put the clk_svc port registers 19.7 ps after
# release 1.3's.
foreach port {clk_svc clk_ring} {
    balance_root $port [clock_pins [clock_sinks $port]] \
        {expr {min([mean_arrival [clock_pins [dict get [clock_groups] ch_core]]], $core_estimate_target)}}
}
set_dont_touch [get_cells *_balance_buffer_*]

# CLOCKS OF THE TREE
# Port budgets count from the mean arrival at the registers, which the constraints find
# once the tree is built.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
report_clock_schedule $schedule
write_db $::env(OUT)_tree.odb

# SCAN CHAIN ORDER
# The chains were stitched before the tree, by location alone. Each is ordered again by leaf
# cluster, which takes most of the scan-shift hold buffers away, and $OUT.chains lists them.
source flow/scan_reorder.tcl

# PORT BUFFERS
# Every input port drives a buffer of its own and no logic. Placement left none on ports
# that only reach a synchronizer or a chain's first flop.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set bare 0
    foreach iterm [input_iterms $net] {
        if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
            -buffer_name port_buffer_$name -net_name port_net_$name
        puts "port buffer on [$bterm getName]"
    }
}

# Every output port is driven by a buffer of its own, placed at the pin, so that the long wire
# lies ahead of it where repair can still buffer it. A chain's last flop drove its scan_out
# directly wherever hold repair left that link without a buffer.
proc port_driver {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    return NULL
}

foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set driver [port_driver $bterm]
    if {$driver ne "NULL" && ![regexp {^BUF} [[$driver getMaster] getName]]} {
        set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max([$pin xCenter], [$core xMin] + $dbu), [$core xMax] - $dbu) / double($dbu)}]
        set y [expr {min(max([$pin yCenter], [$core yMin] + $dbu), [$core yMax] - $dbu) / double($dbu)}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [[$bterm getNet] getName]] \
            -location [list $x $y] \
            -buffer_name port_buffer_$name -net_name port_net_$name
        [port_driver $bterm] setDoNotTouch 1
        puts "port buffer on [$bterm getName]"
    }
}

# Setup repair removes a buffer whose input and output see the same slack, as on the resets,
# which carry only a maximum delay. The port buffers are therefore kept from every later repair.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    foreach iterm [input_iterms $net] {
        [$iterm getInst] setDoNotTouch 1
    }
}
detailed_placement

# CORNERS AND MODES
source flow/corners.tcl

# TIMING REPAIR
estimate_parasitics -placement
with_scan_enable_free {
    repair_design
}
repair_timing -setup
detailed_placement

# HOLD REPAIR
# A small margin, since hold is repaired at both corners and each hold buffer costs area
# against the 8% budget.
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
set area_before [cell_area]
repair_timing -hold -hold_margin 5
detailed_placement
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "FIGURE hold_buffers $hold_buffers"
puts "FIGURE hold_buffer_area_um2 [format %.2f [expr {[cell_area] - $area_before}]]"

check_placement -verbose
estimate_parasitics -placement
report_worst_slacks

global_connect
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
