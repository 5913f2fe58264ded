set side $::env(SIDE)
set corner $::env(CORNER)
set views $::env(VIEWS)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# CELL LIBRARIES OF ONE CORNER
# The fast files carry the same dates as the slow ones.
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set slow [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        read_liberty [string map [list _SS_ _[string toupper $corner]_] $slow]
    }
}

# TOP OF ONE INSTANCE
# The netlist is written from the abstract's own pins, buses whole, so that the top's ports
# carry the block's names.
proc read_view_top {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    read_lef $::views/oeiras_svd.lef
    read_liberty $::views/oeiras_svd_$::corner.lib

    set buses [dict create]
    foreach mterm [[[ord::get_db] findMaster oeiras_svd] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set index {}
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name [string tolower [$mterm getIoType]]
        dict lappend buses $name {*}$index
    }
    set netlist [file rootname $::out].v
    set target [open $netlist w]
    puts $target "module oeiras_svd_top ([join [dict keys $buses] {, }]);"
    dict for {name indices} $buses {
        set range ""
        if {[llength $indices]} {
            set indices [lsort -integer $indices]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        puts $target "  [dict get $directions $name] $range$name;"
    }
    puts $target "  oeiras_svd u_svd ([join [lmap name [dict keys $buses] {format .%s(%s) $name $name}] {, }]);"
    puts $target "endmodule"
    close $target
    read_verilog $netlist
    link_design oeiras_svd_top
}

# WORST SLACK OF A PORT'S CHECK
# A port held by case analysis reports its value. Where no constrained path is found, the
# line says whether an unconstrained one exists.
proc port_check {port args} {
    with_output_to_variable constant {report_constant $port}
    if {[regexp {case=(\S+)} $constant -> value]} {
        return constant_$value
    }
    set slacks [lmap end [find_timing_paths {*}$args -group_path_count 1] {get_property $end slack}]
    if {[llength $slacks]} {
        return [format %.3f [tcl::mathfunc::min {*}$slacks]]
    }
    if {[llength [find_timing_paths {*}$args -unconstrained -group_path_count 1]]} {
        return unconstrained
    }
    return none
}

# PORT TABLE
# Inputs give the setup and hold checks that they reach, outputs their late and early arcs.
# A clock port gives its clock and period. The last line gives the line count, so that a
# table cut short is seen.
proc write_port_table {path} {
    set clocks [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] "[get_name $clock] [get_property $clock period]"
        }
    }
    set table [open $path w]
    puts $table "port\tdirection\tcheck\tvalue"
    set count 0
    set objects [dict create]
    foreach object [get_ports *] {
        dict set objects [get_full_name $object] $object
    }
    foreach port [lsort -dictionary [dict keys $objects]] {
        set object [dict get $objects $port]
        set direction [get_property $object direction]
        if {$direction in {power ground}} {
            continue
        }
        if {[dict exists $clocks $port]} {
            set rows [list clock [dict get $clocks $port]]
        } elseif {$direction eq "input"} {
            set rows [list setup [port_check $object -from $object -path_delay max] \
                hold [port_check $object -from $object -path_delay min]]
        } else {
            set rows [list setup [port_check $object -to $object -path_delay max] \
                hold [port_check $object -to $object -path_delay min]]
        }
        foreach {check value} $rows {
            puts $table "$port\t$direction\t$check\t$value"
            incr count
        }
    }
    puts $table "end\t$count"
    close $table
}

switch $side {
    flat {
        # ROUTED BLOCK AT ONE CORNER
        # The parasitics are those that the views were written from. They are read again
        # after the constraints, since the output loads that they set are timed wrongly until
        # then.
        read_db $::env(LAYOUT)/final.odb
        foreach master {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
            read_liberty $lib_dir/$master.lib
        }
        read_spef $::env(SPEF)
        read_sdc $views/oeiras_svd_func.sdc
        read_spef $::env(SPEF)

        # REFERENCE ARRIVALS
        # Early and late arrival of the rising edge at each reference register that the
        # written constraints name, for the constraints of the top.
        set source [open $views/oeiras_svd_func.sdc]
        set text [read $source]
        close $source
        set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
        set table [open [file rootname $out].references.tsv w]
        puts $table "pin\tearly_ps\tlate_ps"
        foreach reference $references {
            regexp {\{([^\}]+)\}} $reference -> name
            set pin [get_pins $name]
            if {[llength $pin] != 1} {
                error "reference pin $name matches [llength $pin] pins"
            }
            puts $table [format "%s\t%.3f\t%.3f" $name \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
        puts $table "end\t[llength $references]"
        close $table

        write_port_table $out
    }
    top {
        read_view_top
        read_sdc $::env(TOP_SDC)
        write_port_table $out
    }
    abstract {
        read_view_top

        # ABSTRACT AT THE ORIGIN
        # The pin shapes come from the placed instance, and so pass through its transform.
        set instance [[ord::get_db_block] findInst u_svd]
        $instance setOrigin 0 0
        $instance setOrient R0
        $instance setPlacementStatus FIRM
        set master [$instance getMaster]
        set nm_per_unit [expr {1000.0 / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
        proc shape_row {kind name detail layer rect} {
            set corners [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
                expr {round($value * $::nm_per_unit)}
            }]
            return [join [list $kind $name $detail $layer {*}$corners] \t]
        }
        set table [open $out w]
        puts $table "kind\tname\tdetail\tlayer\tx0\ty0\tx1\ty1"
        set count 0
        set size [lmap value [list [$master getWidth] [$master getHeight]] {expr {round($value * $nm_per_unit)}}]
        puts $table "size\toeiras_svd\t$size\t\t\t\t\t"
        incr count
        foreach iterm [$instance getITerms] {
            set mterm [$iterm getMTerm]
            foreach shape [$iterm getGeometries] {
                lassign $shape layer rect
                puts $table [shape_row pin [$mterm getName] "[$mterm getIoType] [$mterm getSigType]" [$layer getName] $rect]
                incr count
            }
        }

        # Obstructions stand in the master's frame, which is the top's at the origin in R0.
        foreach box [$master getObstructions] {
            puts $table [shape_row obstruction oeiras_svd {} [[$box getTechLayer] getName] $box]
            incr count
        }

        # TIMING VIEW PINS
        foreach pin [get_lib_pins oeiras_svd/*] {
            puts $table "liberty\t[get_name $pin]\t[get_property $pin direction]\t\t\t\t\t"
            incr count
        }
        puts $table "end\t$count"
        close $table

        # TOP WITH THE WRITTEN CONSTRAINTS
        read_sdc $::env(TOP_SDC)
        write_port_table [file rootname $out].ports.tsv
    }
    default {
        error "SIDE $side is none of flat, top and abstract"
    }
}
