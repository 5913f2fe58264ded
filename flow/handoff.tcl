set view $::env(VIEW)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sram_masters {fakeram7_128x64 fakeram_256x64 fakeram_256x128}

# CELL LIBRARIES OF ONE CORNER
# The fast files carry the same dates as the slow ones. The SRAMs have one typical view, which
# serves both corners and is read apart.
proc read_cell_libraries {corner} {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set slow [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
            read_liberty [string map [list _SS_ _[string toupper $corner]_] $slow]
        }
    }
}

switch $view {
    abstract {
        read_db $::env(IN).odb
        source flow/libraries.tcl

        # ABSTRACT
        # Every layer that the block uses is blocked over the whole die, and only M1 to M8
        # keep that blockage. M9 holds nothing but the supply pins, so the top's own M9
        # straps can run over the block onto them.
        write_abstract_lef -bloat_occupied_layers $out/oeiras_svd_all_layers.lef
        set source [open $out/oeiras_svd_all_layers.lef]
        set lines [split [read -nonewline $source] \n]
        close $source
        set kept {}
        set blocked {}
        set in_obstruction 0
        set keep 1
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstruction 1
            } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
                set in_obstruction 0
                set keep 1
            } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                set keep [regexp {^M[1-8]$} $layer]
                if {$keep} {
                    lappend blocked $layer
                }
            }
            if {$keep} {
                lappend kept $line
            }
        }
        if {[lsort $blocked] ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
            error "abstract blocks [lsort $blocked], not M1 to M8"
        }
        set target [open $out/oeiras_svd.lef w]
        puts $target [join $kept \n]
        close $target
        file delete $out/oeiras_svd_all_layers.lef

        # CORNERS FOR THE CONSTRAINTS
        # Both corners are loaded, so that each reference pin that the port budgets name is
        # the register nearest the mean arrival at SS and FF alike.
        set slow_libs [lmap lib [get_libs *_SS_*] {get_name $lib}]
        set sram_libs [lmap lib [get_libs fakeram*] {get_name $lib}]
        read_cell_libraries ff
        set fast_libs [lmap lib [get_libs *_FF_*] {get_name $lib}]
        set_mode func
        set_mode shift
        define_scene ss_func -mode func -liberty [concat $slow_libs $sram_libs]
        define_scene ff_func -mode func -liberty [concat $fast_libs $sram_libs]
        define_scene ss_shift -mode shift -liberty [concat $slow_libs $sram_libs]
        define_scene ff_shift -mode shift -liberty [concat $fast_libs $sram_libs]
        read_spef $::env(SPEF)

        # CONSTRAINTS FOR THE TOP
        # The port budgets count from the mean clock arrival, which the routed tree sets. The
        # written files name the chosen reference pins, so they stand without the procedures
        # of the sign-off command that find them.
        set ::clock_tree_built 1
        read_sdc -mode func $::env(FUNC_SDC)
        read_sdc -mode shift $::env(SHIFT_SDC)

        # With both corners loaded, the driving cells are written with the name of the slow
        # library, which a session at the fast corner can't find. The name is left out.
        foreach mode {func shift} {
            write_sdc -mode $mode $out/oeiras_svd_${mode}_both_corners.sdc
            set source [open $out/oeiras_svd_${mode}_both_corners.sdc]
            set text [read $source]
            close $source
            regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
            if {[regexp -line {^set_driving_cell .*-library} $text line]} {
                error "a driving cell still names its library: $line"
            }
            set target [open $out/oeiras_svd_$mode.sdc w]
            puts -nonewline $target $text
            close $target
            file delete $out/oeiras_svd_${mode}_both_corners.sdc
        }
    }
    timing {
        read_db $::env(IN).odb
        set_thread_count $::env(THREADS)

        # ROUTED BLOCK AT ONE CORNER
        # With both corners loaded, the fast view would take the slow clock-to-output and hide
        # hold misses at the top. The parasitics are read again after the constraints, since
        # the output loads that they set are timed wrongly until then.
        read_cell_libraries $::env(CORNER)
        foreach master $sram_masters {
            read_liberty $lib_dir/$master.lib
        }
        read_spef $::env(SPEF)
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF)

        # TIMING VIEW
        set corner $::env(CORNER)
        set model $out/logs/timing_model_$corner.lib
        write_timing_model -library_name oeiras_svd_$corner $model

        # RESET ARCS
        # The model writer subtracts the synchronizer's clock arrival from each reset arc, although
        # the reset's bound ignores clock latency. That arrival is measured here and added back.
        set source [open $::env(VIEW_SDC)]
        set bounds [regexp -all -inline -line {^set_max_delay \S+ -ignore_clock_latency -from \[get_ports \{?([^\]\}]+)\}?\]$} [read $source]]
        close $source
        set reset_ports [dict values $bounds]
        if {![llength $reset_ports]} {
            error "no port is bounded with clock latency ignored in $::env(VIEW_SDC)"
        }

        set endpoints {}
        foreach port $reset_ports {
            set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1]
            if {![llength $ends] || [llength $ends] >= 1000} {
                error "$port reaches [llength $ends] timed end points"
            }
            foreach end $ends {
                set clock_pin [get_property $end endpoint_clock_pin]
                if {$clock_pin eq ""} {
                    error "$port ends at [get_full_name [get_property $end endpoint]] without a clock pin"
                }
                set clock_port [get_full_name [get_property [get_property $end endpoint_clock] sources]]
                lappend endpoints [list $port $clock_port [get_full_name $clock_pin]]
            }
        }

        # The insertion grows with the slew at the clock pin, so it is measured at each clock slew
        # that the model's tables are indexed by.
        set source [open $model]
        set text [read $source]
        close $source
        set slews {}
        foreach {template body} [regexp -all -inline {lu_table_template\s*\(\w+\)\s*\{([^\}]*)\}} $text] {
            if {[regexp {variable_(\d)\s*:\s*related_pin_transition} $body -> axis]
                    && [regexp "index_$axis\\s*\\(\"(\[^\"\]+)\"\\)" $body -> values]} {
                lappend slews {*}[split $values ,]
            }
        }
        if {![llength $slews]} {
            error "$model has no table indexed by the clock pin's slew"
        }

        set clock_ports [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]]
        set table [open $out/logs/reset_arrivals_$corner.tsv w]
        puts $table "port\tclock_port\tclock_pin\tslew_ps\tearly_rise_ps"
        set count 0
        foreach slew [lsort -unique -real $slews] {
            set_input_transition $slew $clock_ports
            foreach endpoint [lsort -unique $endpoints] {
                lassign $endpoint port clock_port clock_pin
                set pin [get_pins $clock_pin]
                puts $table [format "%s\t%s\t%s\t%s\t%.4f" $port $clock_port $clock_pin $slew \
                    [get_property $pin arrival_min_rise]]
                incr count
            }
        }
        puts $table "end\t$count"
        close $table
    }
    check {
        set platform $::env(FLOW_HOME)/platforms/asap7
        set_thread_count $::env(THREADS)
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach flavour {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
        foreach master $sram_masters {
            read_lef $platform/lef/$master.lef
        }
        read_cell_libraries $::env(CORNER)
        foreach master $sram_masters {
            read_liberty $lib_dir/$master.lib
        }

        # WRITTEN CONSTRAINTS ON THE FINAL NETLIST
        read_verilog $out/oeiras_svd.v
        link_design oeiras_svd
        set libs [lmap lib [get_libs *] {get_name $lib}]
        set_mode func
        set_mode shift
        define_scene func -mode func -liberty $libs
        define_scene shift -mode shift -liberty $libs
        read_sdc -mode func $out/oeiras_svd_func.sdc
        read_sdc -mode shift $out/oeiras_svd_shift.sdc
    }
    default {
        error "VIEW $view is none of abstract, timing and check"
    }
}
