// Symbol pipeline of the three readers on clk_ch, from the sample ports to the result words.
module svd_datapath #(
  parameter int LMS_TAPS = 5
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic [20:0]                 afe_sample,
  input  logic                        afe_valid,
  input  logic                        fmt_servo_gate,
  input  logic                        fmt_wedge_start,
  input  logic [8:0]                  fmt_zone,
  input  logic                        cfg_enable,
  input  logic                        cfg_two_reader,
  input  logic                        cfg_adapt_enable,
  input  logic                        cfg_loop_enable,
  input  logic [3:0]                  cfg_mu_shift,
  input  logic [3:0]                  cfg_kp_shift,
  input  logic [3:0]                  cfg_ki_shift,
  input  logic [2:0]                  cfg_main_tap,
  input  logic [16:0]                 cfg_nco_step,
  input  logic [7:0]                  cfg_preamble_len,
  input  logic [7:0]                  cfg_sam_window,
  input  logic [3:0]                  cfg_tid_bits_m1,
  input  logic [4:0]                  cfg_burst_units_m1,
  input  logic [15:0]                 cfg_sam_pattern,
  input  logic [11:0]                 cfg_slicer_level,
  output logic                        wedge_active,
  output logic                        wedge_start,
  output logic                        wedge_start_next,
  output logic                        wedge_abort,
  output logic [8:0]                  wedge_zone,
  output logic                        wedge_bank_next,
  output logic [1:0]                  wedge_tag,
  output logic                        wedge_end,
  input  logic                        load_valid,
  input  logic                        load_valid_next,
  input  logic [1:0]                  load_tag,
  input  logic [14:0]                 load_offsets,
  input  logic [35:0]                 load_gains,
  input  logic [255:0]                load_seeds,
  output logic [3*LMS_TAPS*12-1:0]    coefficients,
  input  logic                        coef_host_request,
  input  logic                        coef_host_write,
  input  logic [1:0]                  coef_host_select,
  input  logic [6:0]                  coef_host_address,
  input  logic [63:0]                 coef_host_write_data,
  output logic [63:0]                 coef_host_read_data,
  output logic                        result_valid,
  output logic [511:0]                result_words
);

  localparam int READERS = 3;

  // WEDGE CONTROL
  logic        wedge_starting;
  logic        nco_advance;
  logic        wedge_active_next;
  logic        symbol_carry;
  logic        step_clamped;
  logic [2:0]  theta_clamped;
  logic [2:0]  afe_valid_port;
  logic        symbol_valid5;
  logic        symbol_valid8;
  logic [9:0]  slot_present;
  logic [9:0]  symbol_valid;
  logic        symbol_first8;
  logic        symbol_first10;
  logic [1:0]  symbol_tag9;
  logic [1:0]  taps_tag;
  logic        decision8;
  logic        adapt_field8;
  logic        adapt8;
  logic        tid_symbol8;
  logic        tid_first8;
  logic        burst_symbol8;
  logic [1:0]  burst_index8;
  logic [2:0]  burst_phase8;
  logic        burst_last8;
  logic        burst_pending;
  logic [2:0]  dft_saturated9;
  logic        tap_saturated10;
  logic [47:0] tau_now;
  logic [15:0] step_now;
  logic        assemble;
  logic [63:0] result_word0;
  logic [63:0] result_word1;
  logic [63:0] result_word6;
  logic [63:0] result_word7;
  logic [7:0]  result_gap_count;
  logic [63:0] burst_words [READERS];

  svd_wedge_ctrl u_wedge_ctrl (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .fmt_servo_gate     (fmt_servo_gate),
    .fmt_wedge_start    (fmt_wedge_start),
    .fmt_zone           (fmt_zone),
    .cfg_enable         (cfg_enable),
    .cfg_two_reader     (cfg_two_reader),
    .cfg_preamble_len   (cfg_preamble_len),
    .cfg_sam_window     (cfg_sam_window),
    .cfg_tid_bits_m1    (cfg_tid_bits_m1),
    .cfg_burst_units_m1 (cfg_burst_units_m1),
    .cfg_sam_pattern    (cfg_sam_pattern),
    .wedge_starting     (wedge_starting),
    .nco_advance        (nco_advance),
    .symbol_carry       (symbol_carry),
    .step_clamped       (step_clamped),
    .theta_clamped      (theta_clamped),
    .afe_valid_port     (afe_valid_port),
    .symbol_valid5      (symbol_valid5),
    .symbol_valid8      (symbol_valid8),
    .symbol_first8      (symbol_first8),
    .symbol_first10     (symbol_first10),
    .symbol_tag9        (symbol_tag9),
    .slot_present       (slot_present),
    .symbol_valid       (symbol_valid),
    .taps_tag           (taps_tag),
    .decision8          (decision8),
    .adapt_field8       (adapt_field8),
    .adapt8             (adapt8),
    .tid_symbol8        (tid_symbol8),
    .tid_first8         (tid_first8),
    .burst_symbol8      (burst_symbol8),
    .burst_index8       (burst_index8),
    .burst_phase8       (burst_phase8),
    .burst_last8        (burst_last8),
    .burst_pending      (burst_pending),
    .dft_saturated9     (dft_saturated9),
    .tap_saturated10    (tap_saturated10),
    .tau_now            (tau_now),
    .step_now           (step_now),
    .wedge_active       (wedge_active),
    .wedge_start        (wedge_start),
    .wedge_abort        (wedge_abort),
    .wedge_zone         (wedge_zone),
    .wedge_bank_next    (wedge_bank_next),
    .wedge_tag          (wedge_tag),
    .wedge_end          (wedge_end),
    .assemble           (assemble),
    .result_valid       (result_valid),
    .result_word0       (result_word0),
    .result_word6       (result_word6),
    .result_word7       (result_word7),
    .result_gap_count   (result_gap_count)
  );

  // The SRAM clock gates load their enables a cycle ahead
  assign wedge_active_next = nco_advance & ~rst;
  assign wedge_start_next = wedge_starting & ~rst;

  // SYMBOL NCO
  logic [15:0] phase_base;
  logic [15:0] phase_step;
  logic        phase_wrap;
  logic [15:0] phase_start;
  logic [92:0] frequency_scaled;

  svd_symbol_nco u_symbol_nco (
    .clk              (clk),
    .wedge_starting   (wedge_starting),
    .nco_advance      (nco_advance),
    .cfg_nco_step     (cfg_nco_step),
    .frequency_scaled (frequency_scaled),
    .phase_base       (phase_base),
    .phase_step       (phase_step),
    .phase_wrap       (phase_wrap),
    .phase_start      (phase_start),
    .symbol_carry     (symbol_carry),
    .step_clamped     (step_clamped),
    .step_now         (step_now)
  );

  // COMBINER
  logic [29:0] samples;
  logic [29:0] cursor_samples7;
  logic [11:0] equalized8;
  logic [2:0]  error_negative8;
  logic [2:0]  slope_positive8;
  logic [2:0]  slope_negative8;
  logic [2:0]  main_tap_negative;

  svd_combiner #(
    .LMS_TAPS (LMS_TAPS)
  ) u_combiner (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .samples           (samples),
    .symbol_valid4     (symbol_valid[4]),
    .symbol_valid5     (symbol_valid5),
    .symbol_valid7     (symbol_valid[7]),
    .symbol_valid8     (symbol_valid8),
    .symbol_tag9       (symbol_tag9),
    .slot_present      (slot_present[7:4]),
    .adapt_field8      (adapt_field8),
    .cfg_two_reader    (cfg_two_reader),
    .cfg_adapt_enable  (cfg_adapt_enable),
    .cfg_mu_shift      (cfg_mu_shift),
    .cfg_main_tap      (cfg_main_tap),
    .cfg_slicer_level  (cfg_slicer_level),
    .load_valid        (load_valid),
    .load_tag          (load_tag),
    .load_seeds        (load_seeds[3*LMS_TAPS*12-1:0]),
    .taps_tag          (taps_tag),
    .coefficients      (coefficients),
    .decision8         (decision8),
    .equalized8        (equalized8),
    .cursor_samples7   (cursor_samples7),
    .error_negative8   (error_negative8),
    .slope_positive8   (slope_positive8),
    .slope_negative8   (slope_negative8),
    .main_tap_negative (main_tap_negative),
    .tap_saturated10   (tap_saturated10)
  );

  // VITERBI DETECTOR
  svd_viterbi u_viterbi (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .symbol_first10   (symbol_first10),
    .tid_symbol8      (tid_symbol8),
    .tid_first8       (tid_first8),
    .equalized8       (equalized8),
    .cfg_slicer_level (cfg_slicer_level),
    .assemble         (assemble),
    .result_word1     (result_word1)
  );

  // READERS
  logic [20:0] phase [READERS];
  logic [77:0] window [READERS];
  logic [63:0] host_read_data [READERS];

  svd_timing_loop #(
    .OPTIONAL (1'b0)
  ) u_timing_loop0 (
    .clk               (clk),
    .rst               (rst),
    .wedge_starting    (wedge_starting),
    .phase_base        (phase_base),
    .phase_step        (phase_step),
    .phase_wrap        (phase_wrap),
    .phase_start       (phase_start),
    .phase             (phase[0]),
    .theta_clamped     (theta_clamped[0]),
    .adapt8            (adapt8),
    .error_negative8   (error_negative8[0]),
    .slope_positive8   (slope_positive8[0]),
    .slope_negative8   (slope_negative8[0]),
    .main_tap_negative (main_tap_negative[0]),
    .cfg_loop_enable   (cfg_loop_enable),
    .cfg_two_reader    (cfg_two_reader),
    .cfg_kp_shift      (cfg_kp_shift),
    .cfg_ki_shift      (cfg_ki_shift),
    .frequency_scaled  (frequency_scaled[30:0]),
    .tau_now           (tau_now[15:0])
  );

  svd_capture u_capture0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .afe_sample     (afe_sample[6:0]),
    .afe_valid      (afe_valid),
    .afe_valid_port (afe_valid_port[0]),
    .phase_integer  (phase[0][20:16]),
    .slot_ahead     ({slot_present[0], nco_advance}),
    .load_valid     (load_valid),
    .load_offset    (load_offsets[4:0]),
    .window         (window[0])
  );

  svd_interp #(
    .READER (2'd0)
  ) u_interp0 (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .wedge_active         (wedge_active),
    .wedge_active_next    (wedge_active_next),
    .phase_index          (phase[0][15:9]),
    .window               (window[0]),
    .slot_present         (slot_present[3:0]),
    .load_valid           (load_valid),
    .load_valid_next      (load_valid_next),
    .load_gain            (load_gains[11:0]),
    .coef_host_request    (coef_host_request),
    .coef_host_write      (coef_host_write),
    .coef_host_select     (coef_host_select),
    .coef_host_address    (coef_host_address),
    .coef_host_write_data (coef_host_write_data),
    .host_read_data       (host_read_data[0]),
    .sample               (samples[9:0])
  );

  svd_burst_dft #(
    .OPTIONAL (1'b0)
  ) u_burst_dft0 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_two_reader (cfg_two_reader),
    .sample7        (cursor_samples7[9:0]),
    .symbol_first8  (symbol_first8),
    .symbol_first10 (symbol_first10),
    .burst_symbol8  (burst_symbol8),
    .burst_index8   (burst_index8),
    .burst_phase8   (burst_phase8),
    .burst_last8    (burst_last8),
    .burst_pending  (burst_pending),
    .assemble       (assemble),
    .dft_saturated9 (dft_saturated9[0]),
    .result_word    (burst_words[0])
  );

  svd_timing_loop #(
    .OPTIONAL (1'b0)
  ) u_timing_loop1 (
    .clk               (clk),
    .rst               (rst),
    .wedge_starting    (wedge_starting),
    .phase_base        (phase_base),
    .phase_step        (phase_step),
    .phase_wrap        (phase_wrap),
    .phase_start       (phase_start),
    .phase             (phase[1]),
    .theta_clamped     (theta_clamped[1]),
    .adapt8            (adapt8),
    .error_negative8   (error_negative8[1]),
    .slope_positive8   (slope_positive8[1]),
    .slope_negative8   (slope_negative8[1]),
    .main_tap_negative (main_tap_negative[1]),
    .cfg_loop_enable   (cfg_loop_enable),
    .cfg_two_reader    (cfg_two_reader),
    .cfg_kp_shift      (cfg_kp_shift),
    .cfg_ki_shift      (cfg_ki_shift),
    .frequency_scaled  (frequency_scaled[61:31]),
    .tau_now           (tau_now[31:16])
  );

  svd_capture u_capture1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .afe_sample     (afe_sample[13:7]),
    .afe_valid      (afe_valid),
    .afe_valid_port (afe_valid_port[1]),
    .phase_integer  (phase[1][20:16]),
    .slot_ahead     ({slot_present[0], nco_advance}),
    .load_valid     (load_valid),
    .load_offset    (load_offsets[9:5]),
    .window         (window[1])
  );

  svd_interp #(
    .READER (2'd1)
  ) u_interp1 (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .wedge_active         (wedge_active),
    .wedge_active_next    (wedge_active_next),
    .phase_index          (phase[1][15:9]),
    .window               (window[1]),
    .slot_present         (slot_present[3:0]),
    .load_valid           (load_valid),
    .load_valid_next      (load_valid_next),
    .load_gain            (load_gains[23:12]),
    .coef_host_request    (coef_host_request),
    .coef_host_write      (coef_host_write),
    .coef_host_select     (coef_host_select),
    .coef_host_address    (coef_host_address),
    .coef_host_write_data (coef_host_write_data),
    .host_read_data       (host_read_data[1]),
    .sample               (samples[19:10])
  );

  svd_burst_dft #(
    .OPTIONAL (1'b0)
  ) u_burst_dft1 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_two_reader (cfg_two_reader),
    .sample7        (cursor_samples7[19:10]),
    .symbol_first8  (symbol_first8),
    .symbol_first10 (symbol_first10),
    .burst_symbol8  (burst_symbol8),
    .burst_index8   (burst_index8),
    .burst_phase8   (burst_phase8),
    .burst_last8    (burst_last8),
    .burst_pending  (burst_pending),
    .assemble       (assemble),
    .dft_saturated9 (dft_saturated9[1]),
    .result_word    (burst_words[1])
  );

  svd_timing_loop #(
    .OPTIONAL (1'b1)
  ) u_timing_loop2 (
    .clk               (clk),
    .rst               (rst),
    .wedge_starting    (wedge_starting),
    .phase_base        (phase_base),
    .phase_step        (phase_step),
    .phase_wrap        (phase_wrap),
    .phase_start       (phase_start),
    .phase             (phase[2]),
    .theta_clamped     (theta_clamped[2]),
    .adapt8            (adapt8),
    .error_negative8   (error_negative8[2]),
    .slope_positive8   (slope_positive8[2]),
    .slope_negative8   (slope_negative8[2]),
    .main_tap_negative (main_tap_negative[2]),
    .cfg_loop_enable   (cfg_loop_enable),
    .cfg_two_reader    (cfg_two_reader),
    .cfg_kp_shift      (cfg_kp_shift),
    .cfg_ki_shift      (cfg_ki_shift),
    .frequency_scaled  (frequency_scaled[92:62]),
    .tau_now           (tau_now[47:32])
  );

  svd_capture u_capture2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .afe_sample     (afe_sample[20:14]),
    .afe_valid      (afe_valid),
    .afe_valid_port (afe_valid_port[2]),
    .phase_integer  (phase[2][20:16]),
    .slot_ahead     ({slot_present[0], nco_advance}),
    .load_valid     (load_valid),
    .load_offset    (load_offsets[14:10]),
    .window         (window[2])
  );

  svd_interp #(
    .READER (2'd2)
  ) u_interp2 (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .wedge_active         (wedge_active),
    .wedge_active_next    (wedge_active_next),
    .phase_index          (phase[2][15:9]),
    .window               (window[2]),
    .slot_present         (slot_present[3:0]),
    .load_valid           (load_valid),
    .load_valid_next      (load_valid_next),
    .load_gain            (load_gains[35:24]),
    .coef_host_request    (coef_host_request),
    .coef_host_write      (coef_host_write),
    .coef_host_select     (coef_host_select),
    .coef_host_address    (coef_host_address),
    .coef_host_write_data (coef_host_write_data),
    .host_read_data       (host_read_data[2]),
    .sample               (samples[29:20])
  );

  svd_burst_dft #(
    .OPTIONAL (1'b1)
  ) u_burst_dft2 (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_two_reader (cfg_two_reader),
    .sample7        (cursor_samples7[29:20]),
    .symbol_first8  (symbol_first8),
    .symbol_first10 (symbol_first10),
    .burst_symbol8  (burst_symbol8),
    .burst_index8   (burst_index8),
    .burst_phase8   (burst_phase8),
    .burst_last8    (burst_last8),
    .burst_pending  (burst_pending),
    .assemble       (assemble),
    .dft_saturated9 (dft_saturated9[2]),
    .result_word    (burst_words[2])
  );

  // Only the SRAM read in the previous cycle drives its data, so the three are ORed.
  assign coef_host_read_data = host_read_data[0] | host_read_data[1] | host_read_data[2];

  // RESULT WORDS
  // Word 5 and the counts and flags of the result unit are filled there.
  assign result_words = {result_word7, result_word6, result_gap_count, 56'd0, burst_words[2], burst_words[1], burst_words[0], result_word1, result_word0};

endmodule
