// Wedge controller with the result register of the gap-event count as a mutant would hold it.
module gap_events_enable_miter #(
  parameter bit MUTANT_ENABLE = 1   // the enable of the mutant's register: stuck at 1, or at 0 for the control
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         fmt_servo_gate,
  input  logic         fmt_wedge_start,
  input  logic [8:0]   fmt_zone,
  input  logic         cfg_enable,
  input  logic         cfg_two_reader,
  input  logic [7:0]   cfg_preamble_len,
  input  logic [7:0]   cfg_sam_window,
  input  logic [3:0]   cfg_tid_bits_m1,
  input  logic [4:0]   cfg_burst_units_m1,
  input  logic [15:0]  cfg_sam_pattern,
  input  logic         symbol_carry,
  input  logic         step_clamped,
  input  logic [2:0]   theta_clamped,
  input  logic [2:0]   afe_valid_port,
  input  logic [1:0]   taps_tag,
  input  logic         decision8,
  input  logic [2:0]   dft_saturated9,
  input  logic         tap_saturated10,
  input  logic [47:0]  tau_now,
  input  logic [15:0]  step_now
);

  // ORIGINAL
  logic         wedge_starting;
  logic         nco_advance;
  logic         symbol_valid5;
  logic         symbol_valid8;
  logic         symbol_first8;
  logic         symbol_first10;
  logic [1:0]   symbol_tag9;
  logic         adapt_field8;
  logic         adapt8;
  logic         tid_symbol8;
  logic         tid_first8;
  logic         burst_symbol8;
  logic [1:0]   burst_index8;
  logic [2:0]   burst_phase8;
  logic         burst_last8;
  logic         burst_pending;
  logic         wedge_active;
  logic         wedge_start;
  logic         wedge_abort;
  logic [8:0]   wedge_zone;
  logic [1:0]   wedge_tag;
  logic         wedge_end;
  logic         assemble;
  logic         result_valid;
  logic [63:0]  result_word0;
  logic [63:0]  result_word6;
  logic [63:0]  result_word7;
  logic [7:0]   result_gap_count;
  logic [9:0]   slot_present;
  logic [9:0]   symbol_valid;
  logic         wedge_bank_next;

  svd_wedge_ctrl original (.*);

  // MUTANT REGISTER
  // The mutant differs from the original in this register alone, which drives only word 0
  // bits 63 to 60, so every other output and register of the mutant is the original's.
  logic [3:0] mutant_result_gap_events;

  always_ff @(posedge clk) begin
    if (MUTANT_ENABLE) begin
      mutant_result_gap_events <= original.gap_events;
    end
  end

  // COMPARISON
  // The result unit takes the result words only in a cycle with result_valid (its staging load
  // is result_valid and not busy), so the field is compared in those cycles, from the second on.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started && result_valid) begin
      word0_field_equal: assert (mutant_result_gap_events == result_word0[63:60]);
    end
  end

endmodule
