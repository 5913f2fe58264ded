# CELL AREA
# Standard cells without the macros, in square microns.
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        }
    }
    return $area
}

# SLACK REPORT
proc report_worst_slacks {} {
    foreach scene {ss_func ff_func ss_shift ff_shift} {
        puts "FIGURE setup_slack_${scene}_ps [format %.1f [worst_slack -max -scene $scene]]"
        puts "FIGURE setup_tns_${scene}_ps [format %.1f [total_negative_slack -max -scene $scene]]"
        puts "FIGURE hold_slack_${scene}_ps [format %.1f [worst_slack -min -scene $scene]]"
    }
}

# ROUTER VIOLATIONS
# Counted from a router report, which is empty on a clean design.
proc count_violations {report} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
