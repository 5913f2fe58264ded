// Common symbol NCO whose carry marks the cycles that hold a symbol.
module svd_symbol_nco (
  input  logic         clk,
  input  logic         wedge_starting,
  input  logic         nco_advance,
  input  logic [16:0]  cfg_nco_step,
  input  logic [92:0]  frequency_scaled,  // f_r * 21845, or f_r * 2^15 with two readers, of readers 0..2
  output logic [15:0]  phase_base,        // accumulator
  output logic [15:0]  phase_step,        // step register bits 15..0
  output logic         phase_wrap,        // carry of phase_base + phase_step
  output logic [15:0]  phase_start,       // fraction of the start cycle
  output logic         symbol_carry,
  output logic         step_clamped,      // the step added in this cycle was clamped
  output logic [15:0]  step_now           // step register bits 16..1
);

  localparam logic [16:0] STEP_LIMIT = 17'h10000;

  logic [15:0] accumulator;
  logic [16:0] step;
  logic        step_was_clamped;

  // NOMINAL STEP
  logic [16:0] nominal;
  logic        nominal_over;

  assign nominal_over = cfg_nco_step > STEP_LIMIT;
  assign nominal = nominal_over ? STEP_LIMIT : cfg_nco_step;

  // ACCUMULATOR
  // The start cycle adds the register's own nominal step to an empty
  // accumulator, and only the step register is clamped. The timing loops take
  // the operands rather than the sum, so that each forms acc_new + tau_r in a
  // single carry chain.
  logic [16:0] fraction;

  assign fraction = {1'b0, accumulator} + {1'b0, step[15:0]};
  assign phase_base = accumulator;
  assign phase_step = step[15:0];
  assign phase_wrap = fraction[16];
  assign phase_start = cfg_nco_step[15:0];
  assign symbol_carry = wedge_starting ? cfg_nco_step[16] : fraction[16] ^ step[16];
  assign step_clamped = ~wedge_starting & step_was_clamped;

  always_ff @(posedge clk) begin
    if (nco_advance) begin
      accumulator <= wedge_starting ? cfg_nco_step[15:0] : fraction[15:0];
    end
  end

  // STEP TARGET
  // Each loop keeps its frequency term already scaled by 21845 (by 2^15 with
  // two readers), so the target is one sum of four rows shifted down by 16.
  // Reader 2's term stays 0 through a two-reader wedge.
  localparam int WIDTH = 36;
  localparam logic [WIDTH-1:0] OVER_OFFSET = 36'hE_FFFF_0000;  // -(0x10001 * 2^16)

  logic [WIDTH-1:0] target_rows [4];
  logic [WIDTH-1:0] target_pair [2];
  logic [WIDTH-1:0] target;
  logic [WIDTH-1:0] over_check;

  for (genvar reader = 0; reader < 3; reader++) begin : scaled_row
    assign target_rows[reader] = WIDTH'($signed(frequency_scaled[31*reader +: 31]));
  end

  assign target_rows[3] = WIDTH'(cfg_nco_step) << 16;

  svd_compressor_tree #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_target_tree (
    .rows    (target_rows),
    .reduced (target_pair)
  );

  // STEP REGISTER
  // The clamp is decided by the signs of the total and of the total less
  // 0x10001 * 2^16, which are summed side by side.
  logic        target_negative;
  logic        target_over;
  logic        target_in_range;
  logic [16:0] step_next;

  assign target = target_pair[0] + target_pair[1];
  assign over_check = target_pair[0] + target_pair[1] + OVER_OFFSET;
  assign target_negative = target[WIDTH-1];
  assign target_over = ~over_check[WIDTH-1];
  assign target_in_range = ~target_negative & ~target_over;
  assign step_next[16] = target_over | (target_in_range & target[32]);
  assign step_next[15:0] = target[31:16] & {16{target_in_range}};

  always_ff @(posedge clk) begin
    if (wedge_starting) begin
      step <= nominal;
      step_was_clamped <= nominal_over;
    end else begin
      step <= step_next;
      step_was_clamped <= target_over;
    end
  end

  assign step_now = step[16:1];

endmodule
