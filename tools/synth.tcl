lassign $argv out_dir lms_taps threads
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}

# The SRAM views come last, since the first library sets the units.
foreach macro {fakeram7_128x64 fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}
read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef [glob $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef]

# CELL CHOICE
# DFFHQx4 has no scan twin, and the scan flops and clock gates come from the layout flow
# and the RTL. Every Vt is offered, and synthesis puts SLVT on the cones that LVT can't close
# at 0.833 ns (Vt plan, doc/plan.rst).
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# REGISTERS
# Registers pair one to one with the RTL, so that the sign-off rtl check and the
# equivalence proof can follow them, and each stores its own value. Where a choice on a
# register without reset would give the cells an unknown that the RTL resolves, the choice is
# built as gates, so that four-state simulation of the netlist matches the RTL after reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# SOURCES
set sources {}
set includes {}
set list_file [open rtl/files.f]
foreach line [split [read $list_file] "\n"] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.+)$} $word -> folder]} {
            lappend includes {*}[split [string trimright $folder +] +]
        } else {
            lappend sources $word
        }
    }
}
close $list_file

set read_options [list -top oeiras_svd -parameter LMS_TAPS=$lms_taps]
foreach folder $includes {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(FUNC_SDC)

# BUILD
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/oeiras_svd.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -group_path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/electrical.txt
