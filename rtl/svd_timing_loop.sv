// Reader phase from the common NCO plus the reader's own timing loop.
module svd_timing_loop #(
  parameter bit OPTIONAL = 1'b0           // the reader that two-reader mode leaves out
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         wedge_starting,
  input  logic [15:0]  phase_base,        // NCO operands of this cycle
  input  logic [15:0]  phase_step,
  input  logic         phase_wrap,        // carry of phase_base + phase_step
  input  logic [15:0]  phase_start,       // fraction of the start cycle
  output logic [20:0]  phase,             // edge 0
  output logic         theta_clamped,
  input  logic         adapt8,
  input  logic         error_negative8,
  input  logic         slope_positive8,
  input  logic         slope_negative8,
  input  logic         main_tap_negative,
  input  logic         cfg_loop_enable,
  input  logic         cfg_two_reader,
  input  logic [3:0]   cfg_kp_shift,
  input  logic [3:0]   cfg_ki_shift,
  output logic [30:0]  frequency_scaled,  // f_r * 21845, or f_r * 2^15 with two readers
  output logic [15:0]  tau_now            // tau_r[20:5]
);

  localparam logic [4:0]  THETA_LOW_INTEGER = 5'b11000;   // -8
  localparam logic [4:0]  THETA_HIGH_INTEGER = 5'b01000;  // 8
  localparam logic [15:0] FREQUENCY_HIGH = 16'h7FFF;
  localparam logic [15:0] FREQUENCY_LOW = 16'h8000;
  // Limits 0x7FFF and -0x8000 times 21845, then times 2^15
  localparam logic [30:0] SCALED_LIMIT [4] = '{31'h2AAA_2AAB, 31'h5555_8000, 31'h3FFF_8000, 31'h4000_0000};
  localparam logic [20:0] TAU_HIGH = 21'h0F_FFFF;
  localparam logic [20:0] TAU_LOW = 21'h10_0000;

  logic [20:0] tau;
  logic [15:0] frequency_term;
  logic        reader_active;

  assign reader_active = !(OPTIONAL && cfg_two_reader);

  // Running AND from bit 0 up, as a parallel prefix
  function automatic logic [20:0] running_and(logic [20:0] bits);
    logic [20:0] run;
    run = bits;
    for (int span = 1; span < 21; span = 2 * span) begin
      run = run & ((run << span) | ((21'd1 << span) - 21'd1));
    end
    return run;
  endfunction

  // PHASE AT EDGE 0
  // theta is split at bit 16. The fraction is a three-input sum of the NCO
  // operands and tau[15:0], and its carries, less the NCO's own, give the
  // carry into tau[20:16]. Both clamped integer parts are prepared from tau
  // alone. The start cycle is built beside the others, and wedge_starting
  // selects at the end.
  logic [15:0] fraction_sum;
  logic [15:0] fraction_carry;
  logic [16:0] fraction;
  logic [16:0] start_fraction;
  logic        integer_carry;
  logic [1:0]  below_low;
  logic [1:0]  above_high;
  logic [4:0]  integer_clamped [2];
  logic [20:0] theta_running;
  logic [20:0] theta_start;
  logic        clamped_running;
  logic        clamped_start;

  assign fraction_sum = phase_base ^ phase_step ^ tau[15:0];
  assign fraction_carry = (phase_base & phase_step) | (phase_base & tau[15:0]) | (phase_step & tau[15:0]);
  assign fraction = {1'b0, fraction_sum} + {fraction_carry[14:0], 1'b0};
  assign start_fraction = {1'b0, phase_start} + {1'b0, tau[15:0]};

  // The three-input sum carries once more than the NCO, or as often.
  assign integer_carry = fraction_carry[15] ^ fraction[16] ^ phase_wrap;

  // Integer parts tau[20:16] and tau[20:16] + 1
  for (genvar carry = 0; carry < 2; carry++) begin : integer_part
    logic signed [5:0] moved;

    assign moved = 6'($signed(tau[20:16])) + 6'(carry);
    assign below_low[carry] = moved < -6'sd8;
    assign above_high[carry] = moved > 6'sd8;
    assign integer_clamped[carry] = below_low[carry] ? THETA_LOW_INTEGER : above_high[carry] ? THETA_HIGH_INTEGER : moved[4:0];
  end

  always_comb begin
    theta_running[20:16] = integer_clamped[integer_carry];
    if (below_low[integer_carry]) begin
      theta_running[15:0] = 16'h0000;
    end else if (above_high[integer_carry]) begin
      theta_running[15:0] = 16'hFFFF;
    end else begin
      theta_running[15:0] = fraction[15:0];
    end
  end

  always_comb begin
    theta_start[20:16] = integer_clamped[start_fraction[16]];
    if (below_low[start_fraction[16]]) begin
      theta_start[15:0] = 16'h0000;
    end else if (above_high[start_fraction[16]]) begin
      theta_start[15:0] = 16'hFFFF;
    end else begin
      theta_start[15:0] = start_fraction[15:0];
    end
  end

  assign clamped_running = below_low[integer_carry] | above_high[integer_carry];
  assign clamped_start = below_low[start_fraction[16]] | above_high[start_fraction[16]];

  always_ff @(posedge clk) begin
    phase <= wedge_starting ? theta_start : theta_running;
  end

  assign theta_clamped = reader_active & (wedge_starting ? clamped_start : clamped_running);

  // TIMING ERROR AT EDGE 9
  logic error_sign_negative;
  logic error_nonzero;
  logic step_up;
  logic step_down;
  logic step_up9;
  logic step_down9;

  assign error_nonzero = adapt8 & cfg_loop_enable & reader_active & (slope_positive8 | slope_negative8);
  assign error_sign_negative = slope_negative8 ^ main_tap_negative ^ error_negative8;
  assign step_up = error_nonzero & ~error_sign_negative;
  assign step_down = error_nonzero & error_sign_negative;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_up9 <= 1'b0;
      step_down9 <= 1'b0;
    end else begin
      step_up9 <= step_up;
      step_down9 <= step_down;
    end
  end

  // FREQUENCY TERM AT EDGE 9
  // Adding 2^ki_shift flips the bits from ki_shift up to the lowest 0 at or
  // above it, and subtracting flips them up to the lowest 1. The shift decodes
  // are registered off the loop's paths, since the control register is
  // written only between wedges.
  logic [15:0] frequency_increment;     // one-hot
  logic [15:0] frequency_mask;          // bits at and above ki_shift
  logic [20:0] frequency_ones;
  logic [20:0] frequency_zeros;
  logic [15:0] frequency_plus;
  logic [15:0] frequency_minus;
  logic        frequency_plus_over;
  logic        frequency_minus_over;
  logic [15:0] frequency_update;

  always_ff @(posedge clk) begin
    frequency_increment <= 16'd1 << cfg_ki_shift;
    frequency_mask <= 16'hFFFF << cfg_ki_shift;
  end

  assign frequency_ones = running_and({5'h1F, frequency_term | ~frequency_mask});
  assign frequency_zeros = running_and({5'h1F, ~frequency_term | ~frequency_mask});
  assign frequency_plus = frequency_term ^ (frequency_mask & {frequency_ones[14:0], 1'b1});
  assign frequency_minus = frequency_term ^ (frequency_mask & {frequency_zeros[14:0], 1'b1});
  assign frequency_plus_over = ~frequency_term[15] & frequency_ones[14];
  assign frequency_minus_over = frequency_term[15] & frequency_zeros[14];

  always_comb begin
    if (rst || wedge_starting) begin
      frequency_update = 16'h0000;
    end else if (step_up) begin
      frequency_update = frequency_plus_over ? FREQUENCY_HIGH : frequency_plus;
    end else if (step_down) begin
      frequency_update = frequency_minus_over ? FREQUENCY_LOW : frequency_minus;
    end else begin
      frequency_update = frequency_term;
    end
  end

  always_ff @(posedge clk) begin
    frequency_term <= frequency_update;
  end

  // SCALED FREQUENCY TERM
  // The loop keeps f_r * 21845 (f_r * 2^15 with two readers) beside f_r and
  // steps both in the same cycle, so that the NCO's step needs no multiplier.
  // The mode is a registered copy like the shift decodes, and a wedge start
  // clears both terms.
  logic        scale_two_reader;
  logic [30:0] scaled_increment;
  logic [30:0] scaled_adjusted;
  logic [30:0] scaled_limit;
  logic [30:0] scaled_update;

  always_ff @(posedge clk) begin
    scale_two_reader <= cfg_two_reader;
  end

  always_comb begin
    if (scale_two_reader) begin
      scaled_increment = 31'(frequency_increment) << 15;
    end else begin
      scaled_increment = '0;
      for (int pair = 0; pair < 8; pair++) begin
        scaled_increment = scaled_increment | (31'(frequency_increment) << (2 * pair));
      end
    end
  end

  assign scaled_adjusted = frequency_scaled + (scaled_increment ^ {31{error_sign_negative}}) + 31'(error_sign_negative);

  assign scaled_limit = SCALED_LIMIT[{scale_two_reader, error_sign_negative}];

  always_comb begin
    if (rst || wedge_starting) begin
      scaled_update = 31'h0000_0000;
    end else if ((step_up && frequency_plus_over) || (step_down && frequency_minus_over)) begin
      scaled_update = scaled_limit;
    end else if (step_up || step_down) begin
      scaled_update = scaled_adjusted;
    end else begin
      scaled_update = frequency_scaled;
    end
  end

  always_ff @(posedge clk) begin
    frequency_scaled <= scaled_update;
  end

  // PHASE OFFSET AT EDGE 10
  logic [20:0] tau_mask;                // bits at and above kp_shift
  logic [20:0] tau_ones;
  logic [20:0] tau_zeros;
  logic [20:0] tau_plus;
  logic [20:0] tau_minus;
  logic        tau_plus_over;
  logic        tau_minus_over;

  always_ff @(posedge clk) begin
    tau_mask <= 21'h1F_FFFF << cfg_kp_shift;
  end

  assign tau_ones = running_and(tau | ~tau_mask);
  assign tau_zeros = running_and(~tau | ~tau_mask);
  assign tau_plus = tau ^ (tau_mask & {tau_ones[19:0], 1'b1});
  assign tau_minus = tau ^ (tau_mask & {tau_zeros[19:0], 1'b1});
  assign tau_plus_over = ~tau[20] & tau_ones[19];
  assign tau_minus_over = tau[20] & tau_zeros[19];

  always_ff @(posedge clk) begin
    if (rst || wedge_starting) begin
      tau <= 21'h00_0000;
    end else if (step_up9) begin
      tau <= tau_plus_over ? TAU_HIGH : tau_plus;
    end else if (step_down9) begin
      tau <= tau_minus_over ? TAU_LOW : tau_minus;
    end
  end

  assign tau_now = tau[20:5];

endmodule
