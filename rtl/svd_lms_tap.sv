// One equalizer tap: sign-error LMS accumulator and the Booth rows of its product.
module svd_lms_tap #(
  parameter int WIDTH = 26
) (
  input  logic              clk,
  input  logic              accumulator_clk,   // gated, runs on a load, an update or reset
  input  logic              rst,
  input  logic [9:0]        vector_sample,     // v_r[t] of the symbol at edge 5
  output logic [WIDTH-1:0]  rows [5],          // w * v as Booth rows, less last_negative at bit 8
  output logic              last_negative,     // the +1 that completes the top row's negation
  input  logic [9:0]        delayed_sample,    // v_r[t] of the symbol at edge 8
  input  logic              error_negative8,
  input  logic [3:0]        cfg_mu_shift,
  input  logic              apply,             // cycle c0+9 of an adapting symbol
  input  logic              load_valid,
  input  logic [11:0]       seed,
  output logic [11:0]       coefficient,
  output logic              saturated          // the update of this cycle saturated
);

  localparam int DIGITS = 5;
  localparam logic signed [20:0] ACCUMULATOR_HIGH = 21'sh7FFFF;
  localparam logic signed [20:0] ACCUMULATOR_LOW = -21'sh80000;

  logic signed [19:0] accumulator;

  assign coefficient = accumulator[19:8];

  // BOOTH PARTIAL PRODUCTS
  // A negative multiple is taken as its complement, and the +1 that
  // completes it goes into a free low bit of the next row. The top row's +1
  // has no free bit, so the combiner counts those across the taps.
  logic [10:0]        recoded;
  logic [DIGITS-1:0]  negative;

  assign recoded = {vector_sample, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [2:0]         triple;
    logic               one;
    logic               two;
    logic signed [12:0] multiple;
    logic signed [12:0] selected;

    assign triple = recoded[2 * digit +: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[digit] = triple[2] & ~(triple[1] & triple[0]);
    assign multiple = one ? 13'(signed'(coefficient)) : (two ? {coefficient, 1'b0} : 13'sd0);
    assign selected = negative[digit] ? ~multiple : multiple;

    if (digit == 0) begin : first
      assign rows[digit] = WIDTH'(selected);
    end else begin : later
      assign rows[digit] = (WIDTH'(selected) << (2 * digit)) | (WIDTH'(negative[digit - 1]) << (2 * digit - 2));
    end
  end

  assign last_negative = negative[DIGITS - 1];

  // UPDATE TERM AT EDGE 9
  // A negative term is kept as its complement and a carry into the sum.
  logic signed [9:0] shifted;
  logic signed [9:0] delta;
  logic              delta_negative;

  assign shifted = $signed(delayed_sample) >>> cfg_mu_shift;

  always_ff @(posedge clk) begin
    delta <= error_negative8 ? ~shifted : shifted;
    delta_negative <= error_negative8;
  end

  // ACCUMULATOR AT EDGE 10
  // The step is at most 512 either way, so only the low 11 bits are added, and the
  // upper bits take a carry or a borrow chosen from their precomputed
  // neighbours. The sum leaves the range only from the top or bottom upper
  // value.
  logic signed [12:0] low_sum;
  logic signed [8:0]  upper;
  logic signed [8:0]  upper_plus;
  logic signed [8:0]  upper_minus;
  logic               carry;
  logic               borrow;
  logic               over_high;
  logic               over_low;
  logic signed [19:0] updated;

  assign low_sum = $signed({2'b00, accumulator[10:0]}) + 13'(delta) + 13'(delta_negative);
  assign carry = low_sum[12:11] == 2'b01;
  assign borrow = low_sum[12];
  assign upper = accumulator[19:11];
  assign upper_plus = upper + 9'sd1;
  assign upper_minus = upper - 9'sd1;
  assign over_high = carry && (upper == 9'sh0FF);
  assign over_low = borrow && (upper == -9'sh100);
  assign saturated = apply & (over_high | over_low);

  always_comb begin
    if (carry) begin
      updated = {upper_plus, low_sum[10:0]};
    end else if (borrow) begin
      updated = {upper_minus, low_sum[10:0]};
    end else begin
      updated = {upper, low_sum[10:0]};
    end
  end

  always_ff @(posedge accumulator_clk) begin
    if (rst) begin
      accumulator <= 20'sd0;
    end else if (load_valid) begin
      accumulator <= {seed, 8'd0};
    end else if (apply) begin
      if (over_high) begin
        accumulator <= ACCUMULATOR_HIGH[19:0];
      end else if (over_low) begin
        accumulator <= ACCUMULATOR_LOW[19:0];
      end else begin
        accumulator <= updated;
      end
    end
  end

endmodule
