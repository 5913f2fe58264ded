[tasks]
commit_timer_bit2
commit_timer_bit0

[options]
commit_timer_bit2: mode prove
commit_timer_bit2: depth 1
commit_timer_bit0: mode bmc
commit_timer_bit0: depth 100
multiclock on
timeout 600

[engines]
commit_timer_bit2: smtbmc yices
commit_timer_bit0: abc bmc3

[script]
commit_timer_bit2: read_slang -G STATE_INVARIANTS=1 --top results_miter ICGx1_ASAP7_75t_SL.sv svd_sync.sv svd_clock_gate.sv svd_position.sv svd_async_fifo.sv svd_results.sv svd_results_mutant.sv results_miter.sv
commit_timer_bit0: read_slang -G STATE_INVARIANTS=0 --top results_miter ICGx1_ASAP7_75t_SL.sv svd_sync.sv svd_clock_gate.sv svd_position.sv svd_async_fifo.sv svd_results.sv svd_results_mutant.sv results_miter.sv

# The block's own assertion is left to the testbench, so that a failure here is a compared output
chformal -remove t:$check a:src=*svd_results* %i

# Registers without a reset power up at 0 in both copies, because the data output holds its
# power-up value until the first group is read
setundef -init -zero
prep -top results_miter

[files]
tests/cases/mutants/results_miter.sv
rtl/models/ICGx1_ASAP7_75t_SL.sv
rtl/svd_sync.sv
rtl/svd_clock_gate.sv
rtl/svd_position.sv
rtl/svd_async_fifo.sv
rtl/svd_results.sv
commit_timer_bit2: build/mutants/formal/commit_timer_bit2/svd_results_mutant.sv
commit_timer_bit0: build/mutants/formal/commit_timer_bit0/svd_results_mutant.sv
