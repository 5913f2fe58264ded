// Oeiras-SVD servo demodulator top level.
module oeiras_svd #(
  parameter int LMS_TAPS = 7
) (
  input  logic        clk_ch,
  input  logic        clk_svc,
  input  logic        clk_ring,
  input  logic        rst_ch_n,
  input  logic        rst_svc_n,
  input  logic        rst_ring_n,
  input  logic [20:0] afe_sample,
  input  logic        afe_valid,
  input  logic        fmt_servo_gate,
  input  logic        fmt_wedge_start,
  input  logic [8:0]  fmt_zone,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic [63:0] svc_data,
  output logic        svc_valid,
  input  logic        svc_ready,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,     // joined to the chains after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // RESETS
  logic rst_ch;
  logic rst_ch_next;
  logic rst_svc;
  logic rst_ring;

  svd_reset_sync u_reset_sync_ch (
    .clk           (clk_ch),
    .rst_n_async   (rst_ch_n),
    .rst_sync      (rst_ch),
    .rst_sync_next (rst_ch_next)
  );

  svd_reset_sync u_reset_sync_svc (
    .clk           (clk_svc),
    .rst_n_async   (rst_svc_n),
    .rst_sync      (rst_svc),
    .rst_sync_next ()
  );

  svd_reset_sync u_reset_sync_ring (
    .clk           (clk_ring),
    .rst_n_async   (rst_ring_n),
    .rst_sync      (rst_ring),
    .rst_sync_next ()
  );

  // CONFIGURATION
  logic        cfg_enable;
  logic        cfg_two_reader;
  logic        cfg_adapt_enable;
  logic        cfg_loop_enable;
  logic [3:0]  cfg_mu_shift;
  logic [3:0]  cfg_kp_shift;
  logic [3:0]  cfg_ki_shift;
  logic [2:0]  cfg_main_tap;
  logic [16:0] cfg_nco_step;
  logic [7:0]  cfg_preamble_len;
  logic [7:0]  cfg_sam_window;
  logic [3:0]  cfg_tid_bits_m1;
  logic [4:0]  cfg_burst_units_m1;
  logic [15:0] cfg_sam_pattern;
  logic [11:0] cfg_slicer_level;

  // DATAPATH
  logic                     wedge_active;
  logic                     wedge_start;
  logic                     wedge_start_next;
  logic                     wedge_bank_next;
  logic                     wedge_abort;
  logic [8:0]               wedge_zone;
  logic [1:0]               wedge_tag;
  logic                     wedge_end;
  logic                     load_valid;
  logic                     load_valid_next;
  logic [1:0]               load_tag;
  logic [14:0]              load_offsets;
  logic [35:0]              load_gains;
  logic [255:0]             load_seeds;
  logic [3*LMS_TAPS*12-1:0] coefficients;
  logic                     coef_host_request;
  logic                     coef_host_write;
  logic [1:0]               coef_host_select;
  logic [6:0]               coef_host_address;
  logic [63:0]              coef_host_write_data;
  logic [63:0]              coef_host_read_data;
  logic                     result_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [511:0]             result_words;   // word 5 holds only the gap count from the datapath
  /* verilator lint_on UNUSEDSIGNAL */

  svd_datapath #(
    .LMS_TAPS (LMS_TAPS)
  ) u_datapath (
    .clk                  (clk_ch),
    .rst                  (rst_ch),
    .scan_en              (scan_en),
    .afe_sample           (afe_sample),
    .afe_valid            (afe_valid),
    .fmt_servo_gate       (fmt_servo_gate),
    .fmt_wedge_start      (fmt_wedge_start),
    .fmt_zone             (fmt_zone),
    .cfg_enable           (cfg_enable),
    .cfg_two_reader       (cfg_two_reader),
    .cfg_adapt_enable     (cfg_adapt_enable),
    .cfg_loop_enable      (cfg_loop_enable),
    .cfg_mu_shift         (cfg_mu_shift),
    .cfg_kp_shift         (cfg_kp_shift),
    .cfg_ki_shift         (cfg_ki_shift),
    .cfg_main_tap         (cfg_main_tap),
    .cfg_nco_step         (cfg_nco_step),
    .cfg_preamble_len     (cfg_preamble_len),
    .cfg_sam_window       (cfg_sam_window),
    .cfg_tid_bits_m1      (cfg_tid_bits_m1),
    .cfg_burst_units_m1   (cfg_burst_units_m1),
    .cfg_sam_pattern      (cfg_sam_pattern),
    .cfg_slicer_level     (cfg_slicer_level),
    .wedge_active         (wedge_active),
    .wedge_start          (wedge_start),
    .wedge_start_next     (wedge_start_next),
    .wedge_abort          (wedge_abort),
    .wedge_zone           (wedge_zone),
    .wedge_bank_next      (wedge_bank_next),
    .wedge_tag            (wedge_tag),
    .wedge_end            (wedge_end),
    .load_valid           (load_valid),
    .load_valid_next      (load_valid_next),
    .load_tag             (load_tag),
    .load_offsets         (load_offsets),
    .load_gains           (load_gains),
    .load_seeds           (load_seeds),
    .coefficients         (coefficients),
    .coef_host_request    (coef_host_request),
    .coef_host_write      (coef_host_write),
    .coef_host_select     (coef_host_select),
    .coef_host_address    (coef_host_address),
    .coef_host_write_data (coef_host_write_data),
    .coef_host_read_data  (coef_host_read_data),
    .result_valid         (result_valid),
    .result_words         (result_words)
  );

  // ZONE TABLES
  logic         end_seeds_late;
  logic         end_writeback_cancelled;
  logic         writeback_pending;
  logic         seed_read_pending;
  logic         zone_host_request;
  logic         zone_host_write;
  logic [3:0]   zone_host_select;
  logic [7:0]   zone_host_address;
  logic [127:0] zone_host_write_data;
  logic         zone_host_done;
  logic [127:0] zone_host_read_data;

  svd_zone_tables #(
    .LMS_TAPS (LMS_TAPS)
  ) u_zone_tables (
    .clk                     (clk_ch),
    .rst                     (rst_ch),
    .rst_next                (rst_ch_next),
    .scan_en                 (scan_en),
    .wedge_start             (wedge_start),
    .wedge_start_next        (wedge_start_next),
    .wedge_bank_next         (wedge_bank_next),
    .wedge_zone              (wedge_zone),
    .wedge_tag               (wedge_tag),
    .wedge_end               (wedge_end),
    .coefficients            (coefficients),
    .result_valid            (result_valid),
    .result_two_reader       (result_words[58]),
    .load_valid              (load_valid),
    .load_valid_next         (load_valid_next),
    .load_tag                (load_tag),
    .load_offsets            (load_offsets),
    .load_gains              (load_gains),
    .load_seeds              (load_seeds),
    .end_seeds_late          (end_seeds_late),
    .end_writeback_cancelled (end_writeback_cancelled),
    .writeback_pending       (writeback_pending),
    .seed_read_pending       (seed_read_pending),
    .host_request            (zone_host_request),
    .host_write              (zone_host_write),
    .host_select             (zone_host_select),
    .host_address            (zone_host_address),
    .host_write_data         (zone_host_write_data),
    .host_done               (zone_host_done),
    .host_read_data          (zone_host_read_data)
  );

  // RESULTS
  logic [7:0] dropped_count;
  logic [7:0] aborted_count;

  svd_results u_results (
    .clk_ch                  (clk_ch),
    .rst_ch                  (rst_ch),
    .clk_svc                 (clk_svc),
    .rst_svc                 (rst_svc),
    .scan_en                 (scan_en),
    .result_valid            (result_valid),
    .result_words            ({result_words[511:384], result_words[319:0]}),
    .result_gap_count        (result_words[383:376]),
    .end_seeds_late          (end_seeds_late),
    .end_writeback_cancelled (end_writeback_cancelled),
    .wedge_abort             (wedge_abort),
    .dropped_count           (dropped_count),
    .aborted_count           (aborted_count),
    .svc_data                (svc_data),
    .svc_valid               (svc_valid),
    .svc_ready               (svc_ready)
  );

  // REGISTER RING
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [63:0] request_data;
  logic        reset_ack;
  logic        response_toggle;
  logic [2:0]  response_status;
  logic [63:0] response_data;
  logic        ch_reset_flag;

  svd_ring_if u_ring_if (
    .clk             (clk_ring),
    .rst             (rst_ring),
    .scan_en         (scan_en),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .reset_ack       (reset_ack),
    .response_toggle (response_toggle),
    .response_status (response_status),
    .response_data   (response_data),
    .ch_reset_flag   (ch_reset_flag),
    .ch_reset        (rst_ch)
  );

  svd_regs #(
    .LMS_TAPS (LMS_TAPS)
  ) u_regs (
    .clk                  (clk_ch),
    .rst                  (rst_ch),
    .scan_en              (scan_en),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_data         (request_data),
    .reset_ack            (reset_ack),
    .ring_reset           (rst_ring),
    .response_toggle      (response_toggle),
    .response_status      (response_status),
    .response_data        (response_data),
    .ch_reset_flag        (ch_reset_flag),
    .cfg_enable           (cfg_enable),
    .cfg_two_reader       (cfg_two_reader),
    .cfg_adapt_enable     (cfg_adapt_enable),
    .cfg_loop_enable      (cfg_loop_enable),
    .cfg_mu_shift         (cfg_mu_shift),
    .cfg_kp_shift         (cfg_kp_shift),
    .cfg_ki_shift         (cfg_ki_shift),
    .cfg_main_tap         (cfg_main_tap),
    .cfg_nco_step         (cfg_nco_step),
    .cfg_preamble_len     (cfg_preamble_len),
    .cfg_sam_window       (cfg_sam_window),
    .cfg_tid_bits_m1      (cfg_tid_bits_m1),
    .cfg_burst_units_m1   (cfg_burst_units_m1),
    .cfg_sam_pattern      (cfg_sam_pattern),
    .cfg_slicer_level     (cfg_slicer_level),
    .wedge_start          (wedge_start),
    .wedge_active         (wedge_active),
    .writeback_pending    (writeback_pending),
    .seed_read_pending    (seed_read_pending),
    .dropped_count        (dropped_count),
    .aborted_count        (aborted_count),
    .zone_host_request    (zone_host_request),
    .zone_host_write      (zone_host_write),
    .zone_host_select     (zone_host_select),
    .zone_host_address    (zone_host_address),
    .zone_host_write_data (zone_host_write_data),
    .zone_host_done       (zone_host_done),
    .zone_host_read_data  (zone_host_read_data),
    .coef_host_request    (coef_host_request),
    .coef_host_write      (coef_host_write),
    .coef_host_select     (coef_host_select),
    .coef_host_address    (coef_host_address),
    .coef_host_write_data (coef_host_write_data),
    .coef_host_read_data  (coef_host_read_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
