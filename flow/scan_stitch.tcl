source flow/clock_groups.tcl

# CHAIN PLAN
# Sixteen chains, none crossing a clock domain or a clk_ch skew group. The port index of each
# chain fixes its clock, as the constraints time it: 0 to 12 ch_core, 13 ch_io, 14 clk_svc,
# 15 clk_ring. The SRAMs are in no chain.
set chain_plan {ch_core {0 1 2 3 4 5 6 7 8 9 10 11 12} ch_io {13} clk_svc {14} clk_ring {15}}
set band_height 5.4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set groups [clock_groups]
set chain_file [open $::env(OUT).chains w]

foreach {group chains} $chain_plan {
    # Serpentine order over bands of 20 rows, then equal cuts, one a chain.
    set ordered {}
    foreach inst [dict get $groups $group] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $band $key [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ordered]]]
    set count [llength $ordered]
    set cuts [llength $chains]

    foreach chain $chains {
        set index [lsearch $chains $chain]
        set first [expr {$index * $count / $cuts}]
        set last [expr {($index + 1) * $count / $cuts - 1}]
        set members [lmap entry [lrange $ordered $first $last] {lindex $entry 3}]

        # A synchronizer's first stage must not end a chain, where scan_out would read it.
        set names [lmap inst $members {$inst getName}]
        set tail [lindex [lsearch -all -regexp -not $names {\.meta(\\?\[|\$|$)}] end]
        set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

        # Scan input to the head
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        [[lindex $members 0] findITerm SI] connect $net

        # Each output to the next scan input
        set previous [lindex $members 0]
        foreach inst [lrange $members 1 end] {
            set output [$previous findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_net_[$previous getName]"]
                $output connect $net
            }
            [$inst findITerm SI] connect $net
            set previous $inst
        }

        # The tail drives scan_out in place of the RTL's tie cell.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            if {[regexp {^TIELO} [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $tie_net
            }
        }
        set output [$previous findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_out\[$chain\]"]
            $output connect $net
        }
        $scan_out connect $net

        puts $chain_file "$chain $group [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    }
}
close $chain_file
