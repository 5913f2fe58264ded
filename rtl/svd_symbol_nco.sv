// Common symbol NCO whose carry marks the cycles that hold a symbol.
module svd_symbol_nco (
  input  logic         clk,
  input  logic         rst,
  input  logic         wedge_starting,
  input  logic         nco_advance,
  input  logic         cfg_two_reader,
  input  logic [16:0]  cfg_nco_step,
  input  logic [47:0]  frequency_next,   // f_r of readers 0..2 as they load at edge 9
  output logic [15:0]  phase_fraction,   // accumulator value written in this cycle
  output logic         symbol_carry,
  output logic         step_clamped,     // the step added in this cycle was clamped
  output logic [15:0]  step_now          // step register bits 16..1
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
  // accumulator, and only the step register is clamped.
  logic [16:0] sum;

  assign sum = wedge_starting ? cfg_nco_step : {1'b0, accumulator} + step;
  assign phase_fraction = sum[15:0];
  assign symbol_carry = sum[16];
  assign step_clamped = ~wedge_starting & step_was_clamped;

  always_ff @(posedge clk) begin
    if (nco_advance) begin
      accumulator <= sum[15:0];
    end
  end

  // SUM OF THE FREQUENCY TERMS
  // The sum is registered beside the terms themselves, so that the step
  // register sees f0 + f1 + f2 of the same cycle without a three-input add.
  // Reader 2's term stays 0 through a two-reader wedge, so the same sum
  // serves both modes.
  logic signed [17:0] frequency_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      frequency_sum <= 18'sd0;
    end else begin
      frequency_sum <= 18'($signed(frequency_next[15:0])) + 18'($signed(frequency_next[31:16])) + 18'($signed(frequency_next[47:32]));
    end
  end

  // STEP TARGET
  // nominal + floor(sum * 21845 / 2^16) is taken as one sum of rows scaled
  // by 2^16, with 21845 = 0x5555 giving eight rows of the sum. Two readers
  // give nominal + floor(sum / 2), one row of the sum at 2^15.
  localparam int WIDTH = 36;

  logic [WIDTH-1:0] target_rows [9];
  logic [WIDTH-1:0] target_pair [2];
  logic signed [19:0] step_target;

  for (genvar row = 0; row < 8; row++) begin : scaled_row
    if (row == 0) begin : first
      assign target_rows[row] = cfg_two_reader ? WIDTH'(frequency_sum) << 15 : WIDTH'(frequency_sum);
    end else begin : other
      assign target_rows[row] = cfg_two_reader ? '0 : WIDTH'(frequency_sum) << (2 * row);
    end
  end

  assign target_rows[8] = WIDTH'(cfg_nco_step) << 16;

  svd_compressor_tree #(
    .ROWS  (9),
    .WIDTH (WIDTH)
  ) u_target_tree (
    .rows    (target_rows),
    .reduced (target_pair)
  );

  assign step_target = 20'((target_pair[0] + target_pair[1]) >> 16);

  // STEP REGISTER
  logic [16:0] step_next;
  logic        step_next_clamped;

  always_comb begin
    step_next_clamped = 1'b0;
    if (step_target < 0) begin
      step_next = 17'd0;
    end else if (step_target > $signed({3'b000, STEP_LIMIT})) begin
      step_next = STEP_LIMIT;
      step_next_clamped = 1'b1;
    end else begin
      step_next = step_target[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (wedge_starting) begin
      step <= nominal;
      step_was_clamped <= nominal_over;
    end else begin
      step <= step_next;
      step_was_clamped <= step_next_clamped;
    end
  end

  assign step_now = step[16:1];

endmodule
