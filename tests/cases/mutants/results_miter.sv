// Results block beside one of its mutants, with every output compared from a reset of both domains.
module results_miter #(
  parameter bit STATE_INVARIANTS = 1   // 0 for a control mutant
) (
  input  logic         clk_ch,
  input  logic         clk_svc,
  input  logic         rst_ch,
  input  logic         rst_svc,
  input  logic         scan_en,
  input  logic         result_valid,
  input  logic [447:0] result_words,
  input  logic [7:0]   result_gap_count,
  input  logic         end_seeds_late,
  input  logic         end_writeback_cancelled,
  input  logic         wedge_abort,
  input  logic         svc_ready
);

  // RESET SEQUENCE
  // Both resets are held until each clock has risen three times, two edges for the
  // synchronizers of the other domain's reset and one for the pointer clear. After
  // that the resets are free inputs, shared by both copies.
  localparam logic [1:0] RESET_EDGES = 2'd3;

  logic [1:0] ch_edges = 2'd0;
  logic [1:0] svc_edges = 2'd0;
  logic       reset_done;
  logic       block_rst_ch;
  logic       block_rst_svc;

  always_ff @(posedge clk_ch) begin
    if (ch_edges != RESET_EDGES) begin
      ch_edges <= ch_edges + 2'd1;
    end
  end

  always_ff @(posedge clk_svc) begin
    if (svc_edges != RESET_EDGES) begin
      svc_edges <= svc_edges + 2'd1;
    end
  end

  assign reset_done = (ch_edges == RESET_EDGES) & (svc_edges == RESET_EDGES);
  assign block_rst_ch = rst_ch | ~reset_done;
  assign block_rst_svc = rst_svc | ~reset_done;

  // ORIGINAL
  logic [7:0]  original_dropped_count;
  logic [7:0]  original_aborted_count;
  logic [63:0] original_svc_data;
  logic        original_svc_valid;

  svd_results original (
    .clk_ch                  (clk_ch),
    .rst_ch                  (block_rst_ch),
    .clk_svc                 (clk_svc),
    .rst_svc                 (block_rst_svc),
    .scan_en                 (scan_en),
    .result_valid            (result_valid),
    .result_words            (result_words),
    .result_gap_count        (result_gap_count),
    .end_seeds_late          (end_seeds_late),
    .end_writeback_cancelled (end_writeback_cancelled),
    .wedge_abort             (wedge_abort),
    .dropped_count           (original_dropped_count),
    .aborted_count           (original_aborted_count),
    .svc_data                (original_svc_data),
    .svc_valid               (original_svc_valid),
    .svc_ready               (svc_ready)
  );

  // MUTANT
  logic [7:0]  mutant_dropped_count;
  logic [7:0]  mutant_aborted_count;
  logic [63:0] mutant_svc_data;
  logic        mutant_svc_valid;

  svd_results_mutant mutant (
    .clk_ch                  (clk_ch),
    .rst_ch                  (block_rst_ch),
    .clk_svc                 (clk_svc),
    .rst_svc                 (block_rst_svc),
    .scan_en                 (scan_en),
    .result_valid            (result_valid),
    .result_words            (result_words),
    .result_gap_count        (result_gap_count),
    .end_seeds_late          (end_seeds_late),
    .end_writeback_cancelled (end_writeback_cancelled),
    .wedge_abort             (wedge_abort),
    .dropped_count           (mutant_dropped_count),
    .aborted_count           (mutant_aborted_count),
    .svc_data                (mutant_svc_data),
    .svc_valid               (mutant_svc_valid),
    .svc_ready               (svc_ready)
  );

  // OUTPUTS
  always_comb begin
    if (reset_done) begin
      dropped_count_equal: assert (mutant_dropped_count == original_dropped_count);
      aborted_count_equal: assert (mutant_aborted_count == original_aborted_count);
      svc_data_equal:      assert (mutant_svc_data == original_svc_data);
      svc_valid_equal:     assert (mutant_svc_valid == original_svc_valid);
    end
  end

  // STATE INVARIANTS
  // Each register of the mutant matches its original, except the commit timer, which
  // differs in bit 2 as below. These are proved with the outputs, and they make the
  // miter inductive at a small depth.
  if (STATE_INVARIANTS) begin : g_invariants

    // Commit timer
    // While staging, the mutant holds the timer with bit 2 inverted on odd counts.
    // While idle, its bit 2 toggles every cycle and the other bits match.
    always_comb begin
      if (original.staging_busy) begin
        timer_staging: assert (mutant.commit_timer == (original.commit_timer ^ {3'd0, original.commit_timer[0], 2'd0}));
      end else begin
        timer_idle: assert ((mutant.commit_timer & ~6'd4) == original.commit_timer);
      end
    end

    // Staging and drops
    always_comb begin
      assert (mutant.staging_busy == original.staging_busy);
      assert (mutant.g_staging[0].words == original.g_staging[0].words);
      assert (mutant.g_staging[1].words == original.g_staging[1].words);
      assert (mutant.g_staging[0].u_gate.u_cell.enable_latch == original.g_staging[0].u_gate.u_cell.enable_latch);
      assert (mutant.g_staging[1].u_gate.u_cell.enable_latch == original.g_staging[1].u_gate.u_cell.enable_latch);
      assert (mutant.staged_gap_count == original.staged_gap_count);
      assert (mutant.position_start == original.position_start);
      assert (mutant.dropped_count == original.dropped_count);
      assert (mutant.aborted_count == original.aborted_count);
    end

    // Position
    always_comb begin
      assert (mutant.u_position.busy == original.u_position.busy);
      assert (mutant.u_position.reader == original.u_position.reader);
      assert (mutant.u_position.phase == original.u_position.phase);
      assert (mutant.u_position.stepping == original.u_position.stepping);
      assert (mutant.u_position.reader_bursts == original.u_position.reader_bursts);
      assert (mutant.u_position.negative == original.u_position.negative);
      assert (mutant.u_position.divisor == original.u_position.divisor);
      assert (mutant.u_position.remainder == original.u_position.remainder);
      assert (mutant.u_position.quotient == original.u_position.quotient);
      assert (mutant.u_position.pes == original.u_position.pes);
      assert (mutant.u_position.cross_check == original.u_position.cross_check);
      assert (mutant.u_position.pes_invalid == original.u_position.pes_invalid);
      assert (mutant.u_position.divider_open == original.u_position.divider_open);
      assert (mutant.u_position.u_divider_gate.u_cell.enable_latch == original.u_position.u_divider_gate.u_cell.enable_latch);
    end

    // FIFO write side
    always_comb begin
      assert (mutant.u_fifo.write_binary == original.u_fifo.write_binary);
      assert (mutant.u_fifo.write_gray == original.u_fifo.write_gray);
      assert (mutant.u_fifo.write_step == original.u_fifo.write_step);
      assert (mutant.u_fifo.u_read_gray_sync.meta == original.u_fifo.u_read_gray_sync.meta);
      assert (mutant.u_fifo.u_read_gray_sync.sync == original.u_fifo.u_read_gray_sync.sync);
      assert (mutant.u_fifo.u_read_reset_sync.meta == original.u_fifo.u_read_reset_sync.meta);
      assert (mutant.u_fifo.u_read_reset_sync.sync == original.u_fifo.u_read_reset_sync.sync);
    end

    // FIFO entries
    always_comb begin
      assert (mutant.u_fifo.entry0_low == original.u_fifo.entry0_low);
      assert (mutant.u_fifo.entry0_high == original.u_fifo.entry0_high);
      assert (mutant.u_fifo.entry1_low == original.u_fifo.entry1_low);
      assert (mutant.u_fifo.entry1_high == original.u_fifo.entry1_high);
      assert (mutant.u_fifo.u_entry0_low_gate.u_cell.enable_latch == original.u_fifo.u_entry0_low_gate.u_cell.enable_latch);
      assert (mutant.u_fifo.u_entry0_high_gate.u_cell.enable_latch == original.u_fifo.u_entry0_high_gate.u_cell.enable_latch);
      assert (mutant.u_fifo.u_entry1_low_gate.u_cell.enable_latch == original.u_fifo.u_entry1_low_gate.u_cell.enable_latch);
      assert (mutant.u_fifo.u_entry1_high_gate.u_cell.enable_latch == original.u_fifo.u_entry1_high_gate.u_cell.enable_latch);
    end

    // FIFO read side
    always_comb begin
      assert (mutant.u_fifo.u_write_gray_sync.meta == original.u_fifo.u_write_gray_sync.meta);
      assert (mutant.u_fifo.u_write_gray_sync.sync == original.u_fifo.u_write_gray_sync.sync);
      assert (mutant.u_fifo.u_write_reset_sync.meta == original.u_fifo.u_write_reset_sync.meta);
      assert (mutant.u_fifo.u_write_reset_sync.sync == original.u_fifo.u_write_reset_sync.sync);
      assert (mutant.u_fifo.read_binary == original.u_fifo.read_binary);
      assert (mutant.u_fifo.read_gray == original.u_fifo.read_gray);
      assert (mutant.u_fifo.ready_port == original.u_fifo.ready_port);
      assert (mutant.u_fifo.offered == original.u_fifo.offered);
      assert (mutant.u_fifo.word_index == original.u_fifo.word_index);
      assert (mutant.u_fifo.svc_valid == original.u_fifo.svc_valid);
      assert (mutant.u_fifo.svc_data == original.u_fifo.svc_data);
    end

  end

endmodule
