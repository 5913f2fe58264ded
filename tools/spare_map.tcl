lassign $argv cone_dir threads
set_thread_count $threads

# LIBRARIES
# Only the RVT libraries are read, since the assignment to spares chooses the flavour.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]
}

# CELL CHOICE
# The spare types alone, as scripts/spare_cone.py lists the other cells
set barred [open $cone_dir/barred_cells.txt]
set_dont_use [split [string trim [read $barred]] "\n"]
close $barred
set_design_rules -same_polarity

# BUILD
read_rtl -top eco_cone $cone_dir/cone.v
synthesize -effort max

# RESULTS
write_netlist $cone_dir/mapped.v
report_cell_usage > $cone_dir/mapped_cells.txt
