read_db $::env(IN).odb
source flow/libraries.tcl
source flow/settings.tcl
read_sdc constraints/oeiras_svd_func.sdc

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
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
