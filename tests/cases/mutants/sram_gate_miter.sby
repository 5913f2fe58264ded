[tasks]
open_og prove open_copy narrow_copy
open_seed prove open_copy wide_copy
wider_og prove
wider_seed prove
scan_inverted_og prove scan_inverted_copy narrow_copy
scan_inverted_seed prove scan_inverted_copy wide_copy
closed_seed control closed_copy wide_copy

[options]
prove: mode prove
prove: depth 4
control: mode bmc
control: depth 8
multiclock on
timeout 300

[engines]
smtbmc yices

[script]
narrow_copy: read_slang -G WIDE=0 --top sram_gate_miter ICGx1_ASAP7_75t_SL.sv svd_clock_gate.sv fakeram_256x64.sv svd_sram_256x64.sv svd_sram_256x64_mutant.sv sram_gate_miter.sv
wide_copy: read_slang -G WIDE=1 --top sram_gate_miter ICGx1_ASAP7_75t_SL.sv svd_clock_gate.sv fakeram_256x128.sv svd_sram_256x128.sv svd_sram_256x128_mutant.sv sram_gate_miter.sv
wider_og: read_slang -G WIDE=0 -G MUTANT_COPY=0 --top sram_gate_miter ICGx1_ASAP7_75t_SL.sv svd_clock_gate.sv fakeram_256x64.sv svd_sram_256x64.sv sram_gate_miter.sv
wider_seed: read_slang -G WIDE=1 -G MUTANT_COPY=0 --top sram_gate_miter ICGx1_ASAP7_75t_SL.sv svd_clock_gate.sv fakeram_256x128.sv svd_sram_256x128.sv sram_gate_miter.sv

# The macro's read register has no reset, so both copies power up at 0
setundef -init -zero
prep -top sram_gate_miter

[files]
tests/cases/mutants/sram_gate_miter.sv
rtl/models/ICGx1_ASAP7_75t_SL.sv
rtl/svd_clock_gate.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram_256x128.sv
build/mutants/formal/sram_gate/svd_sram_256x64.sv
build/mutants/formal/sram_gate/svd_sram_256x128.sv
open_copy: build/mutants/formal/sram_gate/patched/sram_gate_open/svd_sram_256x64_mutant.sv
open_copy: build/mutants/formal/sram_gate/patched/sram_gate_open/svd_sram_256x128_mutant.sv
scan_inverted_copy: build/mutants/formal/sram_gate/patched/sram_gate_scan_inverted/svd_sram_256x64_mutant.sv
scan_inverted_copy: build/mutants/formal/sram_gate/patched/sram_gate_scan_inverted/svd_sram_256x128_mutant.sv
closed_copy: build/mutants/formal/sram_gate/patched/sram_gate_closed/svd_sram_256x64_mutant.sv
closed_copy: build/mutants/formal/sram_gate/patched/sram_gate_closed/svd_sram_256x128_mutant.sv
