read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
read_sdc $::env(FUNC_SDC)

# ELECTRICAL REPAIR
# The case analysis on scan_en would leave its tree out of slew and capacitance repair, which
# sign-off checks on every net.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(OUT).odb
write_def $::env(OUT).def
write_verilog $::env(OUT).v
