// One equalizer tap: sign-error LMS accumulator and the Booth rows of its product.
module svd_lms_tap #(
  parameter int WIDTH = 26
) (
  input  logic              update_clk,        // gated, runs for the slots at edges 8 and 9
  input  logic              accumulator_clk,   // gated, runs on a load, an applied update or reset
  input  logic              rst,
  input  logic [19:0]       digits,            // Booth digits of v_r[t], {-2, +2, -1, +1} selects for each
  output logic [WIDTH-1:0]  rows [5],          // w * v as Booth rows, less last_negative at bit 8 and the sign constant
  output logic              last_negative,     // the +1 that completes the top row's negation
  input  logic [9:0]        delayed_sample,    // v_r[t] of the symbol at edge 8
  input  logic              error_negative8,
  input  logic [3:0]        cfg_mu_shift,
  input  logic              apply,             // cycle c0+9 of an adapting symbol, a load in the same cycle wins
  input  logic              load_valid,
  input  logic [11:0]       seed,
  output logic [11:0]       coefficient,
  output logic              saturated          // the update of this cycle saturated
);

  localparam int DIGITS = 5;

  logic signed [19:0] accumulator;
  logic [11:0]        product_coefficient;   // copy of the coefficient for the Booth rows alone

  assign coefficient = accumulator[19:8];

  // BOOTH PARTIAL PRODUCTS
  // The digits arrive as one-hot selects, so a row bit is one AND-OR of the
  // coefficient. A negative multiple is taken as its complement, and the +1
  // that completes it goes into a free low bit of the next row. The top row's
  // +1 has no free bit, so the combiner counts those across the taps.
  // Each row's sign bit is inverted instead of extended, and the combiner adds
  // the constant that this leaves.
  logic [12:0]       once;
  logic [12:0]       twice;
  logic [DIGITS-1:0] negative;

  assign once = {product_coefficient[11], product_coefficient};
  assign twice = {product_coefficient, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic        plus_one;
    logic        minus_one;
    logic        plus_two;
    logic        minus_two;
    logic [12:0] selected;
    logic [12:0] row;

    assign {minus_two, plus_two, minus_one, plus_one} = digits[4 * digit +: 4];
    assign negative[digit] = minus_one | minus_two;

    assign selected = ({13{plus_one}} & once)
                    | ({13{minus_one}} & ~once)
                    | ({13{plus_two}} & twice)
                    | ({13{minus_two}} & ~twice);
    assign row = {~selected[12], selected[11:0]};

    if (digit == 0) begin : first
      assign rows[digit] = WIDTH'(row);
    end else begin : later
      assign rows[digit] = (WIDTH'(row) << (2 * digit)) | (WIDTH'(negative[digit - 1]) << (2 * digit - 2));
    end
  end

  assign last_negative = negative[DIGITS - 1];

  // UPDATE TERM AT EDGE 9
  // A negative term is kept as its complement and a carry into the sum.
  // The step shift is copied into each tap, beside its shifter.
  logic [3:0]        mu_shift;
  logic signed [9:0] shifted;
  logic signed [9:0] delta;
  logic              delta_negative;

  always_ff @(posedge update_clk) begin
    mu_shift <= cfg_mu_shift;
  end

  assign shifted = $signed(delayed_sample) >>> mu_shift;

  always_ff @(posedge update_clk) begin
    delta <= error_negative8 ? ~shifted : shifted;
    delta_negative <= error_negative8;
  end

  // ACCUMULATOR AT EDGE 10
  // The step is at most 512 either way, so only the low 11 bits are added. With
  // the step sign-extended to 11 bits, the carry out of that add moves the upper
  // bits up for a positive step, and its absence moves them down for a negative
  // one. Both outcomes, each with its own saturation, are complete before the
  // carry, which only picks one. The carry and both outcomes are kept as nets,
  // because synthesis otherwise folds the choice back into an increment behind
  // the carry.
  logic [10:0]            low_addend;
  logic [4:0]             block0;
  logic [4:0]             block1_zero;
  logic [4:0]             block1_one;
  logic [3:0]             block2_zero;
  logic [3:0]             block2_one;
  logic                   carry4;
  logic                   carry8;
  logic [10:0]            low_sum;
  (* keep *) logic        carry_out;
  logic                   step_negative;
  logic [8:0]             upper;
  logic                   at_top;
  logic                   at_bottom;
  (* keep *) logic [19:0] updated_carried;
  (* keep *) logic [19:0] updated_uncarried;
  logic [19:0]            updated;
  logic                   over_high;
  logic                   over_low;

  // Low add as a conditional sum in blocks of 4, 4 and 3 bits
  assign low_addend = {delta[9], delta};
  assign block0 = {1'b0, accumulator[3:0]} + {1'b0, low_addend[3:0]} + 5'(delta_negative);
  assign block1_zero = {1'b0, accumulator[7:4]} + {1'b0, low_addend[7:4]};
  assign block1_one = {1'b0, accumulator[7:4]} + {1'b0, low_addend[7:4]} + 5'd1;
  assign block2_zero = {1'b0, accumulator[10:8]} + {1'b0, low_addend[10:8]};
  assign block2_one = {1'b0, accumulator[10:8]} + {1'b0, low_addend[10:8]} + 4'd1;
  assign carry4 = block0[4];
  assign carry8 = carry4 ? block1_one[4] : block1_zero[4];
  assign low_sum[3:0] = block0[3:0];
  assign low_sum[7:4] = carry4 ? block1_one[3:0] : block1_zero[3:0];
  assign low_sum[10:8] = carry8 ? block2_one[2:0] : block2_zero[2:0];
  assign carry_out = carry8 ? block2_one[3] : block2_zero[3];

  // Both outcomes of the carry
  assign step_negative = delta[9];
  assign upper = accumulator[19:11];
  assign at_top = upper == 9'h0FF;
  assign at_bottom = upper == 9'h100;

  always_comb begin
    updated_carried = {upper, low_sum};
    updated_uncarried = {upper, low_sum};
    if (step_negative) begin
      if (at_bottom) begin
        updated_uncarried[10:0] = '0;
      end else begin
        updated_uncarried[19:11] = upper - 9'd1;
      end
    end else begin
      if (at_top) begin
        updated_carried[10:0] = '1;
      end else begin
        updated_carried[19:11] = upper + 9'd1;
      end
    end
  end

  assign updated = carry_out ? updated_carried : updated_uncarried;

  assign over_high = carry_out & ~step_negative & at_top;
  assign over_low = ~carry_out & step_negative & at_bottom;
  assign saturated = apply & ~load_valid & (over_high | over_low);

  always_ff @(posedge accumulator_clk) begin
    if (rst) begin
      accumulator <= 20'sd0;
      product_coefficient <= 12'd0;
    end else if (load_valid) begin
      accumulator <= {seed, 8'd0};
      product_coefficient <= seed;
    end else begin
      accumulator <= updated;
      product_coefficient <= updated[19:8];
    end
  end

endmodule
