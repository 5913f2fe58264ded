[tasks]
enable_stuck_1
enable_stuck_0

[options]
enable_stuck_1: mode prove
enable_stuck_1: depth 2
enable_stuck_0: mode bmc
enable_stuck_0: depth 40
multiclock on
timeout 600

[engines]
enable_stuck_1: smtbmc yices
enable_stuck_0: abc bmc3

[script]
enable_stuck_1: read_slang -G MUTANT_ENABLE=1 --top gap_events_enable_miter ICGx1_ASAP7_75t_SL.sv svd_clock_gate.sv svd_wedge_ctrl.sv gap_events_enable_miter.sv
enable_stuck_0: read_slang -G MUTANT_ENABLE=0 --top gap_events_enable_miter ICGx1_ASAP7_75t_SL.sv svd_clock_gate.sv svd_wedge_ctrl.sv gap_events_enable_miter.sv
prep -top gap_events_enable_miter

[files]
tests/cases/mutants/gap_events_enable_miter.sv
rtl/models/ICGx1_ASAP7_75t_SL.sv
rtl/svd_clock_gate.sv
build/mutants/formal/gap_events_enable/svd_wedge_ctrl.sv
