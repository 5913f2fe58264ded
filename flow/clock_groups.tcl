proc is_register {master_name} {
    regexp {^(DFF|SDF|DHL|DLL)} $master_name
}

proc input_iterms {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend found $iterm
        }
    }
    return $found
}

# CLOCK SINKS
# Register and SRAM clock pins behind a clock port, traced through clock gates and the
# buffers and inverters of a tree.
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set sinks {}
    set seen {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^ICG} $master_name]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $inst
            }
        }
    }
    return [lsort -unique $sinks]
}

# PORT CAPTURE REGISTERS
# The first registers behind the named input ports, through any logic.
proc capture_registers {ports} {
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
        foreach iterm [input_iterms $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_register [$master getName]]} {
                lappend registers $inst
            } elseif {![$master isBlock]} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# SKEW GROUPS AND DOMAINS
# A dict of group name to instances: ch_core, ch_io and ch_sram on clk_ch, and the whole
# clk_svc and clk_ring domains.
proc clock_groups {} {
    set io [capture_registers [lmap port [get_ports {afe_* fmt_*}] {get_full_name $port}]]
    set groups [dict create ch_core {} ch_io {} ch_sram {} clk_svc {} clk_ring {}]
    foreach inst [clock_sinks clk_ch] {
        if {[[$inst getMaster] isBlock]} {
            dict lappend groups ch_sram $inst
        } elseif {$inst in $io} {
            dict lappend groups ch_io $inst
        } else {
            dict lappend groups ch_core $inst
        }
    }
    foreach port {clk_svc clk_ring} {
        dict set groups $port [clock_sinks $port]
    }
    return $groups
}
