read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
set ::clock_tree_built 1
source flow/corners.tcl
source flow/reporting.tcl

set report_dir [file dirname $::env(OUT)]/reports
file mkdir $report_dir

# DETAILED ROUTE
# Signals stay on M2 to M7, and M1 only reaches the cells' pins.
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/9_route_drc.rpt -verbose 1
puts "FIGURE router_violations [count_violations $report_dir/9_route_drc.rpt]"

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this check has nothing to find.
puts "FIGURE antenna_violations [check_antennas -report_file $report_dir/9_antennas.rpt]"

# EXTRACTED TIMING
set spef [file rootname $::env(OUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slacks

global_connect
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
