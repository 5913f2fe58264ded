[tasks]
og_ce_next_reset prove
end_cancelled_next_stage4 prove
writeback_issue_next_valid prove
end_cancelled_next_host search compare
seed_ce_next_closed trace compare

[options]
prove: mode prove
prove: depth 4
trace: mode bmc
trace: depth 8
search: mode bmc
search: depth 14
multiclock on
prove: timeout 300
trace: timeout 300
search: timeout 600

[engines]
prove: smtbmc yices
trace: smtbmc yices
search: abc bmc3

[script]
prove: read_slang -G STATE_INVARIANTS=1 --top zone_prediction_miter ICGx1_ASAP7_75t_SL.sv svd_clock_gate.sv zone_prediction_srams.sv svd_sram_256x64.sv svd_sram_256x128.sv svd_zone_tables.sv svd_zone_tables_mutant.sv zone_prediction_miter.sv
compare: read_slang -G STATE_INVARIANTS=0 --top zone_prediction_miter ICGx1_ASAP7_75t_SL.sv svd_clock_gate.sv zone_prediction_srams.sv svd_sram_256x64.sv svd_sram_256x128.sv svd_zone_tables.sv svd_zone_tables_mutant.sv zone_prediction_miter.sv

# The block's own assertions are left to the testbench, so that a failure here is a compared output
chformal -remove t:$check a:src=*svd_zone_tables* %i

# The stand-ins' read words are free in every step, and registers without a reset power up at 0
# in both copies
setundef -undriven -anyseq
setundef -init -zero
prep -top zone_prediction_miter

[files]
tests/cases/mutants/zone_prediction_miter.sv
rtl/models/ICGx1_ASAP7_75t_SL.sv
rtl/svd_clock_gate.sv
tests/cases/mutants/zone_prediction_srams.sv
build/mutants/formal/zone_prediction/svd_sram_256x64.sv
build/mutants/formal/zone_prediction/svd_sram_256x128.sv
rtl/svd_zone_tables.sv
og_ce_next_reset: build/mutants/formal/zone_prediction/patched/og_ce_next_reset/svd_zone_tables_mutant.sv
end_cancelled_next_stage4: build/mutants/formal/zone_prediction/patched/end_cancelled_next_stage4/svd_zone_tables_mutant.sv
writeback_issue_next_valid: build/mutants/formal/zone_prediction/patched/writeback_issue_next_valid/svd_zone_tables_mutant.sv
end_cancelled_next_host: build/mutants/formal/zone_prediction/patched/end_cancelled_next_host/svd_zone_tables_mutant.sv
seed_ce_next_closed: build/mutants/formal/zone_prediction/patched/seed_ce_next_closed/svd_zone_tables_mutant.sv
