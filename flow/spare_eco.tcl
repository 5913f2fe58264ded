read_db $::env(START).odb
source flow/libraries.tcl
source flow/settings.tcl
set ::clock_tree_built 1
source flow/corners.tcl
source flow/reporting.tcl
source $::env(PLAN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set timing_pass [expr {[info exists ::env(SLACK)] && $::env(SLACK) ne ""}]

# NAMES
# The database keeps the brackets of register names escaped, as synthesis wrote them.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "ECO: $name is not in the start layout"
    }
    return $inst
}

# SPARE FLOP CLOCKS
# Each spare flop keeps its ch_core leaf. The counters must see every clk_ch cycle, so the leaf
# is followed back to the clk_ch port and must pass tree buffers and inverters alone.
proc clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [linsert $path 0 [[lindex [$net getBTerms] 0] getName]]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            error "ECO: the clock of [$inst getName] has no driver on [$net getName]"
        }
        set master [[$driver getMaster] getName]
        set path [linsert $path 0 "[$driver getName] $master"]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "ECO: the clock of [$inst getName] passes $master [$driver getName], not a tree buffer"
        }
        set input [lindex [lmap iterm [$driver getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {set iterm} else continue
        }] 0]
        set net [$input getNet]
    }
}

foreach entry $spare_cells {
    lassign $entry spare register pins
    set inst [find_inst $spare]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        puts "ECO clock $spare ($register): [join [clock_path $inst] { -> }] -> CLK, ungated"
    }
}

# NETS OF THE CHANGE
# A source is a new net, an output pin of a start cell or a port. An output pin without a net
# gets one.
proc source_net {source} {
    set block [ord::get_db_block]
    lassign $source kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set iterm [[find_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
    }
    error "ECO: unknown source $source"
}

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# SPARES BECOME LOGIC
# A used spare's inputs leave the tie net for the logic and its output drives its new net.
# Unused spares keep their ties and their dont_touch.
set used {}
foreach entry $spare_cells {
    lassign $entry spare role pins
    set inst [find_inst $spare]
    $inst setDoNotTouch 0
    foreach {pin source} $pins {
        set tie [[$inst findITerm $pin] getNet]
        if {$tie ne "NULL" && [$tie isDoNotTouch]} {
            $tie setDoNotTouch 0
        }
        join_pin $inst $pin [source_net $source]
    }
    lappend used $inst
    puts "ECO spare $spare [[$inst getMaster] getName] serves $role: $pins"
}

# SPLICES INTO THE START LOGIC
# An input of a start cell that the change feeds leaves its old net.
foreach entry $spare_splices {
    lassign $entry name pin source
    set inst [find_inst $name]
    set old [[$inst findITerm $pin] getNet]
    join_pin $inst $pin [source_net $source]
    puts "ECO splice $name/$pin from [$old getName] to [lindex $source 1]"
}

# LOGIC LEFT WITHOUT LOADS
# A start cell that now drives nothing stays in place and stays connected to its inputs.
dict for {name net} $touched {
    set loads 0
    set driver {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && ![llength [$net getBTerms]] && $driver ne {}} {
        puts "ECO [$driver getName] [[$driver getMaster] getName] now drives nothing on $name; left in place and connected"
    }
}
puts "FIGURE eco_spares_used [llength $used]"
puts "FIGURE eco_nets_touched [dict size $touched]"

# TIMING PASS
# Wires estimated from placement, and each new cell's worst setup slack at SS, for the
# assignment's choice of LVT spares.
if {$timing_pass} {
    estimate_parasitics -placement
    set out [open $::env(SLACK) w]
    puts $out "new_cell\tsetup_slack_ns\thold_slack_ns"
    foreach entry $spare_cells {
        lassign $entry spare role pins
        set inst [find_inst $spare]
        set pins_of [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
        set setup [get_property [lindex $pins_of 0] slack_max]
        set hold [get_property [lindex $pins_of 0] slack_min]
        puts $out "$role\t[format %.4f [expr {$setup / 1000.0}]]\t[format %.4f [expr {$hold / 1000.0}]]"
    }
    close $out
    puts "ECO timing pass written to $::env(SLACK)"
    exit
}

# CONNECTED LAYOUT
# The touched nets lose what is left of their wires. The router works on the DEF in a session of
# its own, with every net outside the change held, and the final stage puts its wires into this
# database.
set out [open $::env(TOUCHED) w]
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $out $name
}
close $out
write_def $::env(OUT).def
write_db $::env(OUT).odb
