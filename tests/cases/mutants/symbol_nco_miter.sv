// The symbol NCO beside a copy with one bit of the over-limit check's first sum inverted.
module symbol_nco_miter #(
  parameter int FLIP = 10
) (
  input logic         clk,
  input logic         wedge_starting,
  input logic         nco_advance,
  input logic [16:0]  cfg_nco_step,
  input logic [92:0]  frequency_scaled
);

  logic [15:0] phase_base [2];
  logic [15:0] phase_step [2];
  logic        phase_wrap [2];
  logic [15:0] phase_start [2];
  logic        symbol_carry [2];
  logic        step_clamped [2];
  logic [15:0] step_now [2];

  svd_symbol_nco u_original (
    .clk              (clk),
    .wedge_starting   (wedge_starting),
    .nco_advance      (nco_advance),
    .cfg_nco_step     (cfg_nco_step),
    .frequency_scaled (frequency_scaled),
    .phase_base       (phase_base[0]),
    .phase_step       (phase_step[0]),
    .phase_wrap       (phase_wrap[0]),
    .phase_start      (phase_start[0]),
    .symbol_carry     (symbol_carry[0]),
    .step_clamped     (step_clamped[0]),
    .step_now         (step_now[0])
  );

  svd_symbol_nco_mutant #(
    .FLIP (FLIP)
  ) u_mutant (
    .clk              (clk),
    .wedge_starting   (wedge_starting),
    .nco_advance      (nco_advance),
    .cfg_nco_step     (cfg_nco_step),
    .frequency_scaled (frequency_scaled),
    .phase_base       (phase_base[1]),
    .phase_step       (phase_step[1]),
    .phase_wrap       (phase_wrap[1]),
    .phase_start      (phase_start[1]),
    .symbol_carry     (symbol_carry[1]),
    .step_clamped     (step_clamped[1]),
    .step_now         (step_now[1])
  );

  // OUTPUTS IN EVERY CYCLE
  always_comb begin
    phase_base_equal: assert (phase_base[0] == phase_base[1]);
    phase_step_equal: assert (phase_step[0] == phase_step[1]);
    phase_wrap_equal: assert (phase_wrap[0] == phase_wrap[1]);
    phase_start_equal: assert (phase_start[0] == phase_start[1]);
    symbol_carry_equal: assert (symbol_carry[0] == symbol_carry[1]);
    step_clamped_equal: assert (step_clamped[0] == step_clamped[1]);
    step_now_equal: assert (step_now[0] == step_now[1]);
  end

endmodule
