// Reader phase from the common NCO plus the reader's own timing loop.
module svd_timing_loop #(
  parameter bit OPTIONAL = 1'b0           // the reader that two-reader mode leaves out
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         wedge_starting,
  input  logic [15:0]  phase_fraction,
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
  output logic [15:0]  frequency_next,    // the value that the edge-9 register takes
  output logic [15:0]  tau_now            // tau_r[20:5]
);

  localparam logic signed [21:0] THETA_LOW = -22'sh80000;
  localparam logic signed [21:0] THETA_HIGH = 22'sh8FFFF;
  localparam logic signed [15:0] FREQUENCY_HIGH = 16'sh7FFF;
  localparam logic signed [15:0] FREQUENCY_LOW = -16'sh8000;
  localparam logic signed [20:0] TAU_HIGH = 21'shFFFFF;
  localparam logic signed [20:0] TAU_LOW = -21'sh100000;

  logic signed [20:0] tau;
  logic signed [15:0] frequency_term;
  logic               reader_active;

  assign reader_active = !(OPTIONAL && cfg_two_reader);

  // PHASE AT EDGE 0
  logic signed [21:0] theta;

  assign theta = $signed({6'd0, phase_fraction}) + 22'(tau);

  always_ff @(posedge clk) begin
    if (theta < THETA_LOW) begin
      phase <= THETA_LOW[20:0];
    end else if (theta > THETA_HIGH) begin
      phase <= THETA_HIGH[20:0];
    end else begin
      phase <= theta[20:0];
    end
  end

  assign theta_clamped = reader_active & ((theta < THETA_LOW) | (theta > THETA_HIGH));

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
  logic signed [16:0] frequency_plus;
  logic signed [16:0] frequency_minus;
  logic [15:0]        frequency_increment;  // one-hot
  logic signed [15:0] frequency_update;

  // The steps 2^ki_shift and 2^kp_shift are decoded into registers, off the
  // loop's paths. The control register is written only between wedges.
  always_ff @(posedge clk) begin
    frequency_increment <= 16'd1 << cfg_ki_shift;
  end

  assign frequency_plus = 17'(frequency_term) + $signed({1'b0, frequency_increment});
  assign frequency_minus = 17'(frequency_term) - $signed({1'b0, frequency_increment});

  always_comb begin
    if (rst || wedge_starting) begin
      frequency_update = 16'sd0;
    end else if (step_up) begin
      frequency_update = (frequency_plus[16] != frequency_plus[15]) ? FREQUENCY_HIGH : frequency_plus[15:0];
    end else if (step_down) begin
      frequency_update = (frequency_minus[16] != frequency_minus[15]) ? FREQUENCY_LOW : frequency_minus[15:0];
    end else begin
      frequency_update = frequency_term;
    end
  end

  always_ff @(posedge clk) begin
    frequency_term <= frequency_update;
  end

  assign frequency_next = frequency_update;

  // PHASE OFFSET AT EDGE 10
  logic signed [21:0] tau_plus;
  logic signed [21:0] tau_minus;
  logic [15:0]        tau_increment;        // one-hot

  always_ff @(posedge clk) begin
    tau_increment <= 16'd1 << cfg_kp_shift;
  end

  assign tau_plus = 22'(tau) + $signed({6'd0, tau_increment});
  assign tau_minus = 22'(tau) - $signed({6'd0, tau_increment});

  always_ff @(posedge clk) begin
    if (rst || wedge_starting) begin
      tau <= 21'sd0;
    end else if (step_up9) begin
      tau <= (tau_plus[21] != tau_plus[20]) ? TAU_HIGH : tau_plus[20:0];
    end else if (step_down9) begin
      tau <= (tau_minus[21] != tau_minus[20]) ? TAU_LOW : tau_minus[20:0];
    end
  end

  assign tau_now = tau[20:5];

endmodule
