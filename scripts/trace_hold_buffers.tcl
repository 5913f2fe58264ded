read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
source flow/clock_groups.tcl
source flow/clock_schedule.tcl

set block [ord::get_db_block]
set hold_pattern {^hold[0-9]+$}

# FAST CORNER, BOTH MODES
# Shift and functional timing at FF, the corner at which hold binds. The fast files carry
# the same dates as the slow ones.
set sram_libs [lmap lib [get_libs fakeram*] {get_name $lib}]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [string map {_SS_ _FF_} [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
set fast_libs [lmap lib [get_libs *_FF_*] {get_name $lib}]
set ::clock_tree_built 1
set_mode func
set_mode shift
define_scene ff_func -mode func -liberty [concat $fast_libs $sram_libs]
define_scene ff_shift -mode shift -liberty [concat $fast_libs $sram_libs]
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)

# PARASITICS
# The layout's own SPEF where it has one, else the estimate that the stage used.
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "$::env(IN).spef"}]
if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    error "no parasitics: $parasitics is neither a file nor placement or global_routing"
}
set_mode shift

# NETLIST WALKS
# The driver of a net, as an ITerm or a BTerm, or NULL.
proc net_driver {net} {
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

# The source behind a net through buffers and inverters: {source cells}, listed from the source.
proc trace_source {net} {
    set buffers {}
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return [list $driver $buffers]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [list $driver $buffers]
        }
        set buffers [linsert $buffers 0 $inst]
        set net [[$inst findITerm A] getNet]
    }
}

# Output pins of the clock tree from a register's clock pin up to the port, leaf first.
proc tree_path {clock_iterm} {
    set pins {}
    set net [$clock_iterm getNet]
    while 1 {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return $pins
        }
        set inst [$driver getInst]
        lappend pins "[$inst getName]/[[$driver getMTerm] getName]"
        set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}

proc arrival {pin side} {
    get_property [get_pins $pin] arrival_${side}_rise
}

proc distance {from to} {
    lassign [iterm_center $from] x0 y0
    lassign [iterm_center $to] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Slack at a pin in one mode, as the worst of rise and fall.
proc mode_slack {mode pin} {
    set_mode $mode
    set slack [get_property [get_pins $pin] slack_min]
    set_mode shift
    return $slack
}

# Delay that the hold buffers add, from the first one's input to the end pin.
proc buffer_delay {holds end_pin} {
    if {![llength $holds]} {
        return 0.0
    }
    set first "[[lindex $holds 0] getName]/A"
    expr {[get_property [get_pins $end_pin] arrival_min] - [get_property [get_pins $first] arrival_min]}
}

# SCAN FLOPS
set group_of [dict create]
dict for {group insts} [clock_groups] {
    foreach inst $insts {
        dict set group_of [$inst getName] $group
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# Hold buffers that an earlier stage had, from this script's tables of that stage
set earlier [dict create]
if {[info exists ::env(EARLIER)]} {
    foreach path [list $::env(EARLIER).links.tsv $::env(EARLIER).ports.tsv] {
        set file [open $path]
        set header [split [gets $file] \t]
        set column [lsearch $header hold_buffers]
        while {[gets $file line] >= 0} {
            foreach name [split [lindex [split $line \t] $column] ,] {
                dict set earlier $name 1
            }
        }
        close $file
    }
}

# LINKS
# Each scan input traced back through buffers to the flop or port that drives it.
set successor [dict create]
set head_of [dict create]
set links {}
foreach inst $flops {
    set si [$inst findITerm SI]
    lassign [trace_source [$si getNet]] source buffers
    if {$source eq "NULL"} {
        error "[$inst getName]/SI has no driver"
    }
    if {[string match *dbBTerm* $source]} {
        dict set head_of [$source getName] $inst
        continue
    }
    set launch [$source getInst]
    if {![regexp {^SDF} [[$launch getMaster] getName]] || [[$source getMTerm] getName] ne "QN"} {
        error "[$inst getName]/SI is driven by [$launch getName], not by a scan flop's QN"
    }
    if {[dict exists $successor [$launch getName]]} {
        error "[$launch getName] drives two scan inputs"
    }
    dict set successor [$launch getName] $inst
    lappend links [list $launch $inst $source $si $buffers]
}

# CHAINS
# Each chain from scan_in[i] through its flops to scan_out[i], against the chain file when one is given.
set expected [dict create]
if {[info exists ::env(CHAINS)]} {
    set file [open $::env(CHAINS)]
    while {[gets $file line] >= 0} {
        lassign [split $line] index group count first last
        dict set expected $index [list $group $count $first $last]
    }
    close $file
}
set position [dict create]
set failures 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set port "scan_in\[$chain\]"
    if {![dict exists $head_of $port]} {
        puts "FAIL chain $chain: $port reaches no scan input"
        incr failures
        continue
    }
    set inst [dict get $head_of $port]
    set members [list $inst]
    dict set position [$inst getName] [list $chain 0]
    while {[dict exists $successor [$inst getName]]} {
        set inst [dict get $successor [$inst getName]]
        if {[dict exists $position [$inst getName]]} {
            error "chain $chain loops at [$inst getName]"
        }
        dict set position [$inst getName] [list $chain [llength $members]]
        lappend members $inst
    }
    lassign [trace_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] tail_pin
    set tail [lindex $members end]
    set reached [expr {$tail_pin ne "NULL" && ![string match *dbBTerm* $tail_pin] && [$tail_pin getInst] eq $tail}]
    set first [[lindex $members 0] getName]
    set group [dict get $group_of $first]
    puts [format "CHAIN %2d %-8s %4d flops, %s to %s%s" $chain $group [llength $members] $first [$tail getName] \
        [expr {$reached ? "" : ", not reaching scan_out\[$chain\]"}]]
    if {!$reached} {
        incr failures
    }
    if {[regexp {\.meta(\[|\$|$)} [$tail getName]]} {
        puts "FAIL chain $chain ends on a synchronizer's first stage, [$tail getName]"
        incr failures
    }
    foreach member $members {
        if {[dict get $group_of [$member getName]] ne $group} {
            puts "FAIL chain $chain crosses from $group to [dict get $group_of [$member getName]] at [$member getName]"
            incr failures
        }
    }
    if {[dict exists $expected $chain]} {
        lassign [dict get $expected $chain] want_group want_count
        if {$want_group ne $group || $want_count != [llength $members]} {
            puts "FAIL chain $chain: $group with [llength $members] flops, the chain file has $want_group with $want_count"
            incr failures
        }
        dict unset expected $chain
    }
}
foreach chain [dict keys $expected] {
    puts "FAIL chain $chain of the chain file has no scan_in port"
    incr failures
}
set chained [dict size $position]
if {$chained != [llength $flops]} {
    puts "FAIL [expr {[llength $flops] - $chained}] of [llength $flops] scan flops are in no chain"
    incr failures
}

# LINK TABLE
set link_columns {chain position launch capture launch_group capture_group launch_leaf capture_leaf same_leaf
    launch_early_ps capture_late_ps arrival_difference_ps nominal_difference_ps crpr_ps hold_skew_ps
    distance_um hold_count buffer_delay_ps slack_shift_ps slack_func_ps slack_without_ps earlier_count
    hold_buffers}
set table [open $::env(OUT).links.tsv w]
puts $table [join $link_columns \t]
set rows {}
foreach link $links {
    lassign $link launch capture qn si buffers
    set holds [lmap buffer $buffers {expr {[regexp $hold_pattern [$buffer getName]] ? $buffer : [continue]}}]
    set launch_path [tree_path [$launch findITerm CLK]]
    set capture_path [tree_path [$capture findITerm CLK]]
    set common [lindex [lmap pin $launch_path {expr {$pin in $capture_path ? $pin : [continue]}}] 0]
    set crpr [expr {$common eq "" ? 0.0 : [arrival $common max] - [arrival $common min]}]
    set launch_early [arrival "[$launch getName]/CLK" min]
    set capture_late [arrival "[$capture getName]/CLK" max]
    set difference [expr {$capture_late - $launch_early}]
    set nominal [expr {($capture_late + [arrival "[$capture getName]/CLK" min]
        - $launch_early - [arrival "[$launch getName]/CLK" max]) / 2.0}]
    set si_pin "[$capture getName]/SI"
    set slack [mode_slack shift $si_pin]
    set delay [buffer_delay $holds $si_pin]
    set names [lmap buffer $holds {$buffer getName}]
    set known [llength [lmap name $names {expr {[dict exists $earlier $name] ? $name : [continue]}}]]
    lassign [dict get $position [$capture getName]] chain place
    set row [list $chain $place [$launch getName] [$capture getName] \
        [dict get $group_of [$launch getName]] [dict get $group_of [$capture getName]] \
        [lindex [split [lindex $launch_path 0] /] 0] [lindex [split [lindex $capture_path 0] /] 0] \
        [expr {[lindex $launch_path 0] eq [lindex $capture_path 0]}] \
        [format %.2f $launch_early] [format %.2f $capture_late] [format %.2f $difference] [format %.2f $nominal] \
        [format %.2f $crpr] [format %.2f [expr {$difference - $crpr}]] [format %.2f [distance $qn $si]] \
        [llength $holds] [format %.2f $delay] [format %.2f $slack] [format %.2f [mode_slack func $si_pin]] \
        [format %.2f [expr {$slack - $delay}]] $known [join $names ,]]
    puts $table [join $row \t]
    lappend rows $row
}
close $table

# PORT PATHS
# Every input port's fan-out through buffers, down to the first pin that is not a buffer's.
set port_columns {port end_pin end_group capture_leaf capture_late_ps hold_count buffer_delay_ps
    slack_shift_ps slack_func_ps slack_without_ps earlier_count hold_buffers}
set port_table [open $::env(OUT).ports.tsv w]
puts $port_table [join $port_columns \t]
set port_rows {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set pending [list [list $net {}]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net holds
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set more [expr {[regexp $hold_pattern [$inst getName]] ? [concat $holds [list $inst]] : $holds}]
                lappend pending [list [[$inst findITerm Y] getNet] $more]
                continue
            }
            if {![llength $holds]} {
                continue
            }
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set group [expr {[dict exists $group_of [$inst getName]] ? [dict get $group_of [$inst getName]] : "-"}]
            set clock_iterm [$inst findITerm CLK]
            set leaf "-"
            set late ""
            if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
                set leaf [lindex [split [lindex [tree_path $clock_iterm] 0] /] 0]
                set late [format %.2f [arrival "[$inst getName]/CLK" max]]
            }
            set slack [mode_slack shift $pin]
            set delay [buffer_delay $holds $pin]
            set names [lmap buffer $holds {$buffer getName}]
            set known [llength [lmap name $names {expr {[dict exists $earlier $name] ? $name : [continue]}}]]
            set row [list [$bterm getName] $pin $group $leaf $late [llength $holds] [format %.2f $delay] \
                [format %.2f $slack] [format %.2f [mode_slack func $pin]] [format %.2f [expr {$slack - $delay}]] \
                $known [join $names ,]]
            puts $port_table [join $row \t]
            lappend port_rows $row
        }
    }
}
close $port_table

# SUMMARY
proc histogram {label values edges} {
    set counts [lrepeat [expr {[llength $edges] + 1}] 0]
    foreach value $values {
        set bin 0
        foreach edge $edges {
            if {$value < $edge} {
                break
            }
            incr bin
        }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
    }
    set cells {}
    set low "below"
    foreach edge $edges count [lrange $counts 0 end-1] {
        lappend cells "$low $edge: $count"
        set low $edge
    }
    lappend cells "$low and above: [lindex $counts end]"
    puts "  $label: [join $cells {, }]"
}

# One column of a list of rows
proc column {rows columns name} {
    set index [lsearch $columns $name]
    lmap row $rows {lindex $row $index}
}

set buffered [lmap row $rows {expr {[lindex $row [lsearch $link_columns hold_count]] ? $row : [continue]}}]
set plain [lmap row $rows {expr {[lindex $row [lsearch $link_columns hold_count]] ? [continue] : $row}}]
set port_holds [lsort -unique [concat {*}[lmap names [column $port_rows $port_columns hold_buffers] {split $names ,}]]]
set all_holds 0
foreach inst [$block getInsts] {
    incr all_holds [regexp $hold_pattern [$inst getName]]
}
puts "FIGURE hold_buffers $all_holds"
puts "FIGURE scan_links [llength $rows]"
puts "FIGURE scan_links_other_leaf [llength [lsearch -all [column $rows $link_columns same_leaf] 0]]"
puts "FIGURE scan_links_buffered [llength $buffered]"
puts "FIGURE scan_links_buffered_other_leaf [llength [lsearch -all [column $buffered $link_columns same_leaf] 0]]"
puts "FIGURE scan_links_buffered_same_leaf [llength [lsearch -all [column $buffered $link_columns same_leaf] 1]]"
puts "FIGURE scan_link_hold_buffers [tcl::mathop::+ 0 {*}[column $rows $link_columns hold_count]]"
puts "FIGURE scan_link_hold_buffers_earlier [tcl::mathop::+ 0 {*}[column $rows $link_columns earlier_count]]"
puts "FIGURE port_hold_buffers [llength $port_holds]"
puts "FIGURE port_hold_buffers_earlier [llength [lmap name $port_holds {expr {[dict exists $earlier $name] ? $name : [continue]}}]]"
foreach {label subset} [list "buffered links" $buffered "links without hold buffers" $plain] {
    puts "$label ([llength $subset])"
    histogram "capture less launch arrival, midway, ps" [column $subset $link_columns nominal_difference_ps] {-10 -5 0 5 10 20}
    histogram "hold skew, ps" [column $subset $link_columns hold_skew_ps] {-10 0 5 10 15 20 30}
    histogram "Q to SI, um" [column $subset $link_columns distance_um] {2 5 10 20 40}
    histogram "hold slack without the buffers, ps" [column $subset $link_columns slack_without_ps] {-20 -10 -5 0 5 10}
}
histogram "hold buffers a link" [column $buffered $link_columns hold_count] {2 3 4 6 10}
puts "input port paths with hold buffers ([llength $port_rows])"
histogram "hold buffers a path" [column $port_rows $port_columns hold_count] {2 3 4 6 10}
histogram "hold slack without the buffers, ps" [column $port_rows $port_columns slack_without_ps] {-20 -10 -5 0 5 10}
if {$failures} {
    error "$failures chain faults"
}
