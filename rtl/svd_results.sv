// Result group staging, position, drop counting and the FIFO to clk_svc.
module svd_results (
  input  logic         clk_ch,
  input  logic         rst_ch,
  input  logic         clk_svc,
  input  logic         rst_svc,
  input  logic         scan_en,
  input  logic         result_valid,             // cycle G + 12 of a wedge that ended normally
  input  logic [447:0] result_words,             // words 0 to 4, 6 and 7, as word 5 is filled here
  input  logic [7:0]   result_gap_count,         // word 5 bits 63 to 56
  input  logic         end_seeds_late,           // with result_valid
  input  logic         end_writeback_cancelled,  // with result_valid
  input  logic         wedge_abort,
  output logic [7:0]   dropped_count,
  output logic [7:0]   aborted_count,
  output logic [63:0]  svc_data,
  output logic         svc_valid,
  input  logic         svc_ready
);

  localparam int COMMIT_DELAY = 59;   // from the first staged cycle G + 13 to the commit in G + 72

  // STAGING
  logic         staging_busy;
  logic [5:0]   commit_timer;
  logic         staging_load;
  logic         commit_cycle;
  logic [447:0] staging_next;
  logic [447:0] staging;
  logic [223:0] staging_half [2];
  logic [1:0]   staging_clk;

  assign staging_load = result_valid & ~staging_busy;
  assign commit_cycle = staging_busy & (commit_timer == 6'(COMMIT_DELAY));

  always_comb begin
    staging_next = result_words;
    staging_next[52] = end_seeds_late;
    staging_next[53] = end_writeback_cancelled;
  end

  for (genvar half = 0; half < 2; half++) begin : g_staging
    svd_clock_gate u_gate (
      .clk       (clk_ch),
      .enable    (staging_load),
      .scan_en   (scan_en),
      .gated_clk (staging_clk[half])
    );

    logic [223:0] words;

    always_ff @(posedge staging_clk[half]) begin
      words <= staging_next[half * 224 +: 224];
    end

    assign staging_half[half] = words;
  end

  assign staging = {staging_half[1], staging_half[0]};

  // The gap count is staged with the upper half
  logic [7:0] staged_gap_count;

  always_ff @(posedge staging_clk[1]) begin
    staged_gap_count <= result_gap_count;
  end

  always_ff @(posedge clk_ch) begin
    if (rst_ch) begin
      staging_busy <= 1'b0;
      commit_timer <= 6'd0;
    end else if (staging_load) begin
      staging_busy <= 1'b1;
      commit_timer <= 6'd0;
    end else if (commit_cycle) begin
      staging_busy <= 1'b0;
    end else if (staging_busy) begin
      commit_timer <= commit_timer + 6'd1;
    end
  end

  // POSITION
  logic        position_start;
  logic [47:0] pes;
  logic [2:0]  cross_check;
  logic [2:0]  pes_invalid;
  logic        position_busy;

  always_ff @(posedge clk_ch) begin
    if (rst_ch) begin
      position_start <= 1'b0;
    end else begin
      position_start <= staging_load;
    end
  end

  svd_position u_position (
    .clk          (clk_ch),
    .rst          (rst_ch),
    .scan_en      (scan_en),
    .start        (position_start),
    .start_next   (staging_load),
    .bursts       (staging[319:128]),
    .track_low    (staging[65:64]),
    .tid_complete (staging[50]),
    .two_reader   (staging[58]),
    .pes          (pes),
    .cross_check  (cross_check),
    .pes_invalid  (pes_invalid),
    .busy         (position_busy)
  );

  // COMMIT
  logic         write_ready;
  logic         commit;
  logic         group_dropped;
  logic [511:0] group;
  logic [63:0]  header;
  logic [63:0]  position_word;

  assign commit = commit_cycle & write_ready;

  always_comb begin
    header = staging[63:0];
    header[39:32] = dropped_count;
    header[47:40] = aborted_count;
    position_word = {staged_gap_count, 2'd0, pes_invalid, cross_check, pes};
    group = {staging[447:320], position_word, staging[319:64], header};
  end

  // DROPS AND ABORTS
  // Events in the commit cycle count towards the next group.
  logic [1:0] drop_events;
  logic [8:0] dropped_sum;
  logic [8:0] aborted_sum;

  assign group_dropped = commit_cycle & ~write_ready;
  assign drop_events = {1'b0, result_valid & staging_busy} + {1'b0, group_dropped};
  assign dropped_sum = (commit ? 9'd0 : {1'b0, dropped_count}) + {7'd0, drop_events};
  assign aborted_sum = (commit ? 9'd0 : {1'b0, aborted_count}) + {8'd0, wedge_abort};

  always_ff @(posedge clk_ch) begin
    if (rst_ch) begin
      dropped_count <= 8'd0;
      aborted_count <= 8'd0;
    end else begin
      dropped_count <= dropped_sum[8] ? 8'hff : dropped_sum[7:0];
      aborted_count <= aborted_sum[8] ? 8'hff : aborted_sum[7:0];
    end
  end

  // FIFO
  svd_async_fifo u_fifo (
    .write_clk   (clk_ch),
    .write_rst   (rst_ch),
    .read_clk    (clk_svc),
    .read_rst    (rst_svc),
    .scan_en     (scan_en),
    .write_valid (commit),
    .write_data  (group),
    .write_ready (write_ready),
    .svc_data    (svc_data),
    .svc_valid   (svc_valid),
    .svc_ready   (svc_ready)
  );

  // The divider finishes long before the commit
  always_ff @(posedge clk_ch) begin
    if (!rst_ch) begin
      assert (!(commit_cycle & position_busy));
    end
  end

endmodule
