rtl/svd_sync.sv
rtl/svd_reset_sync.sv
rtl/svd_clock_gate.sv
rtl/svd_sram_128x64.sv
rtl/svd_sram_256x64.sv
rtl/svd_sram_256x128.sv
rtl/svd_compressor_tree.sv
rtl/svd_carry_select_adder.sv
rtl/svd_capture.sv
rtl/svd_interp.sv
rtl/svd_symbol_nco.sv
rtl/svd_timing_loop.sv
rtl/svd_lms_tap.sv
rtl/svd_combiner.sv
rtl/svd_acs.sv
rtl/svd_viterbi.sv
rtl/svd_burst_dft.sv
rtl/svd_wedge_ctrl.sv
rtl/svd_datapath.sv
rtl/svd_zone_tables.sv
rtl/svd_position.sv
rtl/svd_async_fifo.sv
rtl/svd_results.sv
rtl/svd_ring_if.sv
rtl/svd_regs.sv
rtl/oeiras_svd.sv
