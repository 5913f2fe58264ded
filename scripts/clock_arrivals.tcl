read_db $::env(IN).odb
source flow/libraries.tcl
source flow/clock_groups.tcl

# CORNER
# One corner a session, as sign-off times it. The fast files carry the same dates as the
# slow ones.
set corner $::env(CORNER)
set slow_libs [lmap lib [get_libs *_SS_*] {get_name $lib}]
set sram_libs [lmap lib [get_libs fakeram*] {get_name $lib}]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [string map {_SS_ _FF_} [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
set fast_libs [lmap lib [get_libs *_FF_*] {get_name $lib}]
set libs [dict get [dict create ss $slow_libs ff $fast_libs] $corner]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
define_scene $corner -liberty [concat $libs $sram_libs]
set_propagated_clock [all_clocks]

# PARASITICS
set spef [file rootname $::env(OUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ARRIVALS
# Early and late arrival of the rising edge at every clk_ch register and SRAM clock pin.
# The last line gives the pin count, so that a file cut short is seen.
set output [open $::env(OUT) w]
puts $output "group\tpin\tearly_ps\tlate_ps"
set count 0
dict for {group insts} [clock_groups] {
    if {![string match ch_* $group]} {
        continue
    }
    foreach inst $insts {
        set name [expr {[[$inst getMaster] isBlock] ? "[$inst getName]/clk" : "[$inst getName]/CLK"}]
        set pin [get_pins $name]
        puts $output [format "%s\t%s\t%.2f\t%.2f" $group [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        incr count
    }
}
puts $output "end\t$count"
close $output

# PORT REGISTERS
# The registers that capture or launch each clock's ports, whose mean arrival the SoC top has
# timed its interfaces against: ch_io on clk_ch, and those of the servo controller and the
# register ring. Written beside the arrivals, as NAME.ports.tsv.
proc port_terms {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}

proc launch_registers {ports} {
    set block [ord::get_db_block]
    set registers {}
    set seen {}
    set nets {}
    foreach port $ports {
        lappend nets [[$block findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register [$master getName]]} {
                lappend registers $inst
            } elseif {![$master isBlock]} {
                foreach input [input_iterms_of $inst] {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

proc input_iterms_of {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend found $iterm
        }
    }
    return $found
}

set port_groups [dict create \
    ch_io [dict get [clock_groups] ch_io] \
    svc_io [concat [capture_registers [port_terms svc_ready]] [launch_registers [port_terms {svc_data* svc_valid}]]] \
    ring_io [concat [capture_registers [port_terms {ring_in_*}]] [launch_registers [port_terms {ring_out_*}]]]]
set output [open [file rootname $::env(OUT)].ports.tsv w]
puts $output "group\tpin\tearly_ps\tlate_ps"
set count 0
dict for {group insts} $port_groups {
    foreach inst [lsort -unique $insts] {
        set pin [get_pins "[$inst getName]/CLK"]
        puts $output [format "%s\t%s\t%.2f\t%.2f" $group [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        incr count
    }
}
puts $output "end\t$count"
close $output
