[tasks]
flip_bit10
flip_bit16

[options]
flip_bit10: mode prove
flip_bit16: mode bmc
flip_bit16: depth 4
timeout 120

[engines]
flip_bit10: abc pdr
flip_bit16: smtbmc yices

[script]
flip_bit10: read_slang -G FLIP=10 --top symbol_nco_miter svd_compressor_tree.sv svd_symbol_nco.sv svd_symbol_nco_mutant.sv symbol_nco_miter.sv
flip_bit16: read_slang -G FLIP=16 --top symbol_nco_miter svd_compressor_tree.sv svd_symbol_nco.sv svd_symbol_nco_mutant.sv symbol_nco_miter.sv

# The accumulator and step registers have no reset, so both copies power up at 0
setundef -init -zero
prep -top symbol_nco_miter

[files]
tests/cases/mutants/symbol_nco_miter.sv
rtl/svd_compressor_tree.sv
rtl/svd_symbol_nco.sv
build/mutants/formal/symbol_nco/svd_symbol_nco_mutant.sv
