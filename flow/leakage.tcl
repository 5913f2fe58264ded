read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
set ::clock_tree_built 1
source flow/corners.tcl
source flow/reporting.tcl
source flow/clock_groups.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# EXTRACTED PARASITICS
# Read for every scene and passed on unchanged, since a swap of threshold voltage moves no wire.
foreach scene {ss_func ff_func ss_shift ff_shift} {
    read_spef -corner $scene $::env(IN).spef
}
report_worst_slacks

# MARGINS
# 5 ps of hold at SS and FF, as the post-route ECO keeps, and 50 ps of setup at SS for the 40 ps
# hand-off margin. Once thousands of paths sit at the margin, sign-off's own extraction reads
# some of them up to 12 ps worse than this timer: on release 1.4.1's database a 40 ps margin here
# gave +33.0 ps in sign-off and a 48 ps margin +41.5 ps. An end that is already below a margin
# keeps its slack and must lose none of it.
set setup_margin 50
set hold_margin 5
set setup_scenes {ss_func ss_shift}
set hold_scenes {ss_func ff_func ss_shift ff_shift}

proc worst_slacks {} {
    list [expr {min([worst_slack -max -scene ss_func], [worst_slack -max -scene ss_shift])}] \
        [expr {min([worst_slack -min -scene ss_func], [worst_slack -min -scene ss_shift])}] \
        [expr {min([worst_slack -min -scene ff_func], [worst_slack -min -scene ff_shift])}]
}

# The worst path of every end below a margin, with its slack
proc ends_below {delay scenes margin} {
    set limit 100000
    set paths [find_timing_paths -path_delay $delay -scenes $scenes -slack_max $margin \
        -group_path_count $limit -endpoint_path_count 1]
    if {[llength $paths] >= $limit} {
        error "LEAKAGE STOP: $limit or more ends below $margin ps"
    }
    set ends [dict create]
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $ends $pin] || $slack < [lindex [dict get $ends $pin] 0]} {
            dict set ends $pin [list $slack $path]
        }
    }
    return $ends
}

proc start_slacks {ends} {
    set slacks [dict create]
    dict for {pin entry} $ends {
        dict set slacks $pin [lindex $entry 0]
    }
    return $slacks
}

set late_start [start_slacks [ends_below max $setup_scenes $setup_margin]]
set early_start [start_slacks [ends_below min $hold_scenes $hold_margin]]
puts "LEAKAGE ends below the margins before recovery: [dict size $late_start] setup, [dict size $early_start] hold"

proc new_misses {} {
    global setup_margin hold_margin setup_scenes hold_scenes late_start early_start
    set misses {}
    foreach {delay scenes margin start} [list max $setup_scenes $setup_margin $late_start \
            min $hold_scenes $hold_margin $early_start] {
        dict for {pin entry} [ends_below $delay $scenes $margin] {
            lassign $entry slack path
            if {![dict exists $start $pin] || $slack < [dict get $start $pin] - 0.001} {
                lappend misses $path
            }
        }
    }
    return $misses
}

# ELECTRICAL LIMITS
# Counted with scan_en free, as the post-route ECO counts them. A higher threshold voltage
# drives more weakly, so no count may rise, and the worst slew and capacitance keep the 5% of
# their limits that the ECO's repair keeps, or what they had where they had less.
proc electrical_misses {} {
    with_scan_enable_free {
        list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
            [sta::max_slew_check_slack_limit] [sta::max_capacitance_check_slack_limit]
    }
}
set electrical_start [electrical_misses]
puts "LEAKAGE slew, capacitance and fanout misses, slew and capacitance slack over limit before recovery: $electrical_start"

proc electrical_kept {} {
    lassign [electrical_misses] slew cap fanout slew_share cap_share
    lassign $::electrical_start slew_start cap_start fanout_start slew_share_start cap_share_start
    expr {$slew <= $slew_start && $cap <= $cap_start && $fanout <= $fanout_start
        && $slew_share >= min($slew_share_start, 0.05) && $cap_share >= min($cap_share_start, 0.05)}
}

# LEAKAGE AT TT
# The mean of each cell's leakage from VDD over the states that the TT Liberty lists, in uW.
# These libraries give no cell_leakage_power.
proc read_leakage {lib_dir} {
    set leakage [dict create]
    set paths [lsort [glob $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_{RVT,LVT,SLVT}_TT_nldm_*.lib*]]
    if {[llength $paths] != 15} {
        error "LEAKAGE STOP: [llength $paths] TT libraries in $lib_dir, not 15"
    }
    foreach path $paths {
        set file [open $path]
        if {[file extension $path] eq ".gz"} {
            zlib push gunzip $file
        }
        set text [read $file]
        close $file
        if {![regexp {leakage_power_unit\s*:\s*"?([0-9.]+)\s*([munpf]W)"?} $text -> scale unit]} {
            error "LEAKAGE STOP: $path gives no leakage unit"
        }
        set to_uw [expr {$scale * [dict get {mW 1e3 uW 1.0 nW 1e-3 pW 1e-6 fW 1e-9} $unit]}]
        set cell ""
        set values [dict create]
        foreach {match name group} [regexp -all -inline {cell \(([^)]+)\)|leakage_power \(\) \{([^\}]*)\}} $text] {
            if {$name ne ""} {
                set cell $name
            } elseif {[regexp {related_pg_pin\s*:\s*"?VDD\M} $group] && [regexp {value\s*:\s*"?([-0-9.eE+]+)} $group -> value]} {
                dict lappend values $cell [expr {$value * $to_uw}]
            }
        }
        dict for {cell list} $values {
            dict set leakage $cell [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        }
    }
    return $leakage
}
set leakage [read_leakage $lib_dir]

# CELLS
# Cells are named as the timer names them, without the escapes that the database keeps in
# names such as lane\[0\].
proc timer_name {inst} {
    string map {\\ ""} [$inst getName]
}

set cells [dict create]
foreach cell [get_cells *] {
    dict set cells [get_full_name $cell] $cell
}
set insts [dict create]
set counted {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [string match ENDCAP* [$master getType]] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
        continue
    }
    set name [timer_name $inst]
    if {![dict exists $cells $name] || [dict exists $insts $name]} {
        error "LEAKAGE STOP: the timer has no cell $name, or more than one"
    }
    if {![dict exists $leakage [$master getName]]} {
        error "LEAKAGE STOP: no TT leakage for [$master getName]"
    }
    dict set insts $name $inst
    lappend counted $name
}
set counted [lsort $counted]

proc master_of {name} {
    get_property [dict get $::cells $name] ref_name
}

proc vt_of {master} {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        error "LEAKAGE STOP: $master names no threshold voltage"
    }
    dict get {R RVT L LVT SL SLVT} $suffix
}

proc twin {master vt} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_[dict get {RVT R LVT L SLVT SL} $vt]
}

proc cell_slack {name} {
    set worst Inf
    foreach pin [get_pins -of_objects [dict get $::cells $name]] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# CLOCK TREE
set kept [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            dict set kept [timer_name [$iterm getInst]] "clock tree"
        }
    }
}
foreach mode {func shift} {
    set_mode $mode
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            dict set kept [get_full_name [get_property $pin instance]] "clock tree"
        }
    }
}
set_mode func

# PORT BUFFERS AND PORT REGISTERS
# The registers behind a port buffer are found through the buffers and inverters that repair
# put between them.
proc is_repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc port_registers {bterm port_cell} {
    set registers {}
    set seen [dict create]
    set repeaters [list $port_cell]
    while {[llength $repeaters]} {
        set repeaters [lassign $repeaters cell]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            set direction [[$iterm getMTerm] getIoType]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $seen [$net getName]]
                    || $direction ne [expr {[$bterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell || [[$other getMTerm] getIoType] ne [expr {$direction eq "OUTPUT" ? "INPUT" : "OUTPUT"}]} {
                    continue
                }
                if {[is_register [[$inst getMaster] getName]]} {
                    if {[$bterm getIoType] eq "OUTPUT" || [[$other getMTerm] getName] in {D SI}} {
                        lappend registers $inst
                    }
                } elseif {[is_repeater $inst]} {
                    lappend repeaters $inst
                }
            }
        }
    }
    return $registers
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set port_cell [$iterm getInst]
        if {![dict exists $kept [timer_name $port_cell]]} {
            dict set kept [timer_name $port_cell] "port cell"
        }
        if {[is_register [[$port_cell getMaster] getName]]} {
            continue
        }
        foreach register [port_registers $bterm $port_cell] {
            if {![dict exists $kept [timer_name $register]]} {
                dict set kept [timer_name $register] "port register"
            }
        }
    }
}

# OTHER CELLS LEFT AS BUILT
foreach name $counted {
    if {[dict exists $kept $name]} {
        continue
    }
    set inst [dict get $insts $name]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
        dict set kept $name "clock gate"
    } elseif {[$inst isDoNotTouch] || [string match *_balance_buffer_* $name] || [string match sram_clock_buffer_* $name]
            || [string match port_buffer_* $name]} {
        dict set kept $name "dont_touch"
    } elseif {[string match spare_* $name]} {
        dict set kept $name "spare"
    }
}
set candidates {}
set kept_counts [dict create]
foreach name $counted {
    if {[dict exists $kept $name]} {
        dict incr kept_counts [dict get $kept $name]
    } elseif {[vt_of [master_of $name]] ne "RVT"} {
        lappend candidates $name
    }
}
dict for {reason count} $kept_counts {
    puts "LEAKAGE left as built: $count cells, $reason"
}

# FOOTPRINTS
# Each master and its twin must match in size, site, pins, pin shapes and routing
# obstructions, so that placement and routing stay valid. The threshold voltage implant
# layers are the only shapes that may differ.
proc footprint {master} {
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [box_shape [$mterm getName] $box]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
            lappend boxes [box_shape OBS $box]
        }
    }
    list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
        [lsort [lmap mterm [$master getMTerms] {$mterm getName}]] [lsort $boxes]
}

proc box_shape {owner box} {
    set layer [$box getTechLayer]
    list $owner [expr {$layer eq "NULL" ? "via" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc check_twins {names vt} {
    set pairs [dict create]
    foreach name $names {
        dict set pairs [master_of $name] [twin [master_of $name] $vt]
    }
    dict for {from to} $pairs {
        set from_master [$::db findMaster $from]
        set to_master [$::db findMaster $to]
        if {$to_master eq "NULL" || [llength [get_lib_cells -quiet $to]] == 0 || ![dict exists $::leakage $to]} {
            error "LEAKAGE STOP: $from has no $vt twin in the LEF, the Liberty or the TT leakage"
        }
        if {[footprint $from_master] ne [footprint $to_master]} {
            error "LEAKAGE STOP: $from and $to differ in size, pins or routing obstructions"
        }
    }
    puts "LEAKAGE [dict size $pairs] masters match their $vt twins"
}

# BEFORE
proc leakage_by_vt {} {
    set sums [dict create SLVT 0.0 LVT 0.0 RVT 0.0]
    foreach name $::counted {
        set master [master_of $name]
        dict set sums [vt_of $master] [expr {[dict get $sums [vt_of $master]] + [dict get $::leakage $master]}]
    }
    return $sums
}

set masters_before [dict create]
set slack_before [dict create]
foreach name $counted {
    dict set masters_before $name [master_of $name]
    dict set slack_before $name [cell_slack $name]
}
set leakage_before [leakage_by_vt]
lassign [worst_slacks] setup_before hold_ss_before hold_ff_before

# SWAPS
# Candidates go in batches, the most slack first and by name where slacks are equal. After
# each batch, the swaps of it near a path that now misses a margin are taken back. Where no
# swap of it is near such a path, or an electrical count rose, the batch is taken back and
# put in again by halves, and each half that fails is halved again.
set batch_size 200

proc swap {name master} {
    replace_cell [dict get $::cells $name] $master
}

# The cells on the path and every cell that shares a net with one of them: the path's other
# loads, the drivers of its cells' other inputs, whose slews the timer merges into the path's,
# and the registers on the clock nets of its launch and capture registers.
proc path_cells {path} {
    set path_insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port]} {
            lappend path_insts [get_property $pin instance]
        }
    }
    set names [dict create]
    foreach net [get_nets -quiet -of_objects [get_pins -of_objects $path_insts]] {
        foreach pin [get_pins -quiet -of_objects $net] {
            dict set names [get_full_name [get_property $pin instance]] 1
        }
    }
    dict keys $names
}

proc layout_kept {} {
    expr {![llength [new_misses]] && [electrical_kept]}
}

proc halve {batch_name} {
    upvar $batch_name batch
    set names [lsort [dict keys $batch]]
    foreach name $names {
        swap $name [lindex [dict get $batch $name] 0]
    }
    set undone 0
    set groups [list $names]
    while {[llength $groups]} {
        set groups [lassign $groups group]
        foreach name $group {
            swap $name [lindex [dict get $batch $name] 1]
        }
        if {[layout_kept]} {
            continue
        }
        foreach name $group {
            swap $name [lindex [dict get $batch $name] 0]
        }
        if {[llength $group] == 1} {
            dict unset batch [lindex $group 0]
            incr undone
        } else {
            set half [expr {[llength $group] / 2}]
            set groups [linsert $groups 0 [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]]
        }
    }
    return $undone
}

proc settle {batch_name} {
    upvar $batch_name batch
    set undone 0
    while {1} {
        set misses [new_misses]
        set culprits [dict create]
        foreach path $misses {
            foreach name [path_cells $path] {
                if {[dict exists $batch $name]} {
                    dict set culprits $name 1
                }
            }
        }
        if {[dict size $culprits]} {
            foreach name [lsort [dict keys $culprits]] {
                swap $name [lindex [dict get $batch $name] 0]
                dict unset batch $name
                incr undone
            }
        } elseif {[llength $misses] && ![dict size $batch]} {
            error "LEAKAGE STOP: [llength $misses] ends miss a margin with every swap of the batch taken back"
        } elseif {[llength $misses] || ![electrical_kept]} {
            puts "LEAKAGE [llength $misses] timing misses away from the batch's swaps, or an electrical count rose: the batch goes in by halves"
            incr undone [halve batch]
        } else {
            return $undone
        }
    }
}

proc recover {from to} {
    global setup_margin batch_size candidates
    set sources {}
    foreach name $candidates {
        if {[vt_of [master_of $name]] eq $from} {
            lappend sources $name
        }
    }
    check_twins $sources $to
    set rejected [dict create]
    set swaps 0
    set undone 0
    set round 0
    while {1} {
        set ranked {}
        foreach name $candidates {
            if {[vt_of [master_of $name]] ne $from || [dict exists $rejected $name]} {
                continue
            }
            set slack [cell_slack $name]
            if {$slack >= $setup_margin} {
                lappend ranked [list $name $slack]
            }
        }
        if {![llength $ranked]} {
            break
        }
        set ranked [lsort -real -decreasing -index 1 [lsort -index 0 $ranked]]
        set batch [dict create]
        foreach entry [lrange $ranked 0 [expr {$batch_size - 1}]] {
            set name [lindex $entry 0]
            set master [master_of $name]
            dict set batch $name [list $master [twin $master $to]]
            swap $name [twin $master $to]
        }
        set tried [dict size $batch]
        set names [dict keys $batch]
        set taken_back [settle batch]
        foreach name $names {
            if {![dict exists $batch $name]} {
                dict set rejected $name 1
            }
        }
        incr swaps [dict size $batch]
        incr undone $taken_back
        incr round
        lassign [worst_slacks] setup hold_ss hold_ff
        puts [format "LEAKAGE %s to %s round %d: %d tried from %.1f ps, %d kept, %d taken back, setup %.1f ps, hold %.1f / %.1f ps" \
            $from $to $round $tried [lindex $ranked 0 1] [dict size $batch] $taken_back $setup $hold_ss $hold_ff]
    }
    return [list $swaps $undone]
}

lassign [recover SLVT LVT] slvt_swaps slvt_undone
lassign [recover LVT RVT] lvt_swaps lvt_undone

# AFTER
set leakage_after [leakage_by_vt]
lassign [worst_slacks] setup_after hold_ss_after hold_ff_after
report_worst_slacks
puts "LEAKAGE slew, capacitance and fanout misses, slew and capacitance slack over limit after recovery: [electrical_misses]"

puts "FIGURE leakage_swaps_slvt_to_lvt $slvt_swaps"
puts "FIGURE leakage_swaps_lvt_to_rvt $lvt_swaps"
puts "FIGURE leakage_swaps_taken_back [expr {$slvt_undone + $lvt_undone}]"
puts "FIGURE leakage_setup_slack_ss_before_ps [format %.1f $setup_before]"
puts "FIGURE leakage_setup_slack_ss_after_ps [format %.1f $setup_after]"
puts "FIGURE leakage_hold_slack_ss_before_ps [format %.1f $hold_ss_before]"
puts "FIGURE leakage_hold_slack_ss_after_ps [format %.1f $hold_ss_after]"
puts "FIGURE leakage_hold_slack_ff_before_ps [format %.1f $hold_ff_before]"
puts "FIGURE leakage_hold_slack_ff_after_ps [format %.1f $hold_ff_after]"
foreach vt {SLVT LVT RVT} {
    puts "FIGURE leakage_tt_[string tolower $vt]_before_uw [format %.2f [dict get $leakage_before $vt]]"
    puts "FIGURE leakage_tt_[string tolower $vt]_after_uw [format %.2f [dict get $leakage_after $vt]]"
}
puts "FIGURE leakage_tt_before_uw [format %.2f [tcl::mathop::+ {*}[dict values $leakage_before]]]"
puts "FIGURE leakage_tt_after_uw [format %.2f [tcl::mathop::+ {*}[dict values $leakage_after]]]"

# LEAKAGE BY SLACK BAND
proc band_of {slack} {
    if {$slack == Inf} {
        return untimed
    }
    foreach {band bound} {"below 40" 40 "40 to 100" 100 "100 to 200" 200} {
        if {$slack < $bound} {
            return $band
        }
    }
    return "200 and above"
}

set bands {"below 40" "40 to 100" "100 to 200" "200 and above" untimed total}
set table [dict create]
foreach band $bands {
    foreach stage {before after} {
        foreach vt {SLVT LVT RVT} {
            dict set table "$band $stage $vt cells" 0
            dict set table "$band $stage $vt uw" 0.0
        }
    }
    foreach move {"SLVT LVT" "SLVT RVT" "LVT RVT"} {
        dict set table "$band moved $move" 0
    }
}
foreach name $counted {
    set band [band_of [dict get $slack_before $name]]
    set before [dict get $masters_before $name]
    set after [master_of $name]
    foreach row [list $band total] {
        dict incr table "$row before [vt_of $before] cells"
        dict set table "$row before [vt_of $before] uw" \
            [expr {[dict get $table "$row before [vt_of $before] uw"] + [dict get $leakage $before]}]
        dict incr table "$row after [vt_of $after] cells"
        dict set table "$row after [vt_of $after] uw" \
            [expr {[dict get $table "$row after [vt_of $after] uw"] + [dict get $leakage $after]}]
        if {$before ne $after} {
            dict incr table "$row moved [vt_of $before] [vt_of $after]"
        }
    }
}

set report [open $report_dir/leakage.txt w]
puts $report "Standard-cell leakage at TT by the worst setup slack through the cell at SS before recovery"
puts $report "(cells and uW, the mean over the states of the TT Liberty; taps, fill and decap left out)"
foreach stage {before after} {
    puts $report ""
    puts $report [format "%-14s %7s %9s %7s %9s %7s %9s %9s" "$stage, ps" "SLVT" "uW" "LVT" "uW" "RVT" "uW" "total uW"]
    foreach band $bands {
        set line [format "%-14s" $band]
        set total 0.0
        foreach vt {SLVT LVT RVT} {
            set uw [dict get $table "$band $stage $vt uw"]
            append line [format " %7d %9.2f" [dict get $table "$band $stage $vt cells"] $uw]
            set total [expr {$total + $uw}]
        }
        puts $report "$line [format %9.2f $total]"
    }
}
puts $report ""
puts $report [format "%-14s %11s %11s %11s %9s" "moved, ps" "SLVT to LVT" "SLVT to RVT" "LVT to RVT" "saved uW"]
foreach band $bands {
    set saved 0.0
    foreach vt {SLVT LVT RVT} {
        set saved [expr {$saved + [dict get $table "$band before $vt uw"] - [dict get $table "$band after $vt uw"]}]
    }
    puts $report [format "%-14s %11d %11d %11d %9.2f" $band [dict get $table "$band moved SLVT LVT"] \
        [dict get $table "$band moved SLVT RVT"] [dict get $table "$band moved LVT RVT"] $saved]
}
close $report

# OUTPUTS
file copy -force $::env(IN).spef [file rootname $::env(OUT)].spef
global_connect
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
