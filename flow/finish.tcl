read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
source flow/reporting.tcl

set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# FILL
# Every gap in the rows gets a filler or a decap cell, so that the wells and rails run
# unbroken for the layout checks. A gap takes fill of its neighbours' threshold voltage,
# so each flavour needs its own.
set fillers {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ROUTER CHECK WITH FILL
drt::check_drc -output_file $report_dir/10_final_drc.rpt
puts "FIGURE router_violations_filled [count_violations $report_dir/10_final_drc.rpt]"

# FINAL VIEWS
# The netlist leaves out the fill, which has no logic.
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog -remove_cells $fillers $::env(OUT).v
