// Zone tables beside a mutant of their next-cycle SRAM enables, with every output compared.
module zone_prediction_miter #(
  parameter int LMS_TAPS = 7,
  parameter bit STATE_INVARIANTS = 1   // 0 for a mutant that is expected to differ
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_next,
  input  logic                     wedge_start,
  input  logic                     wedge_start_next,
  input  logic                     wedge_bank_next,
  input  logic [8:0]               wedge_zone,
  input  logic [1:0]               wedge_tag,
  input  logic                     wedge_end,
  input  logic [3*LMS_TAPS*12-1:0] coefficients,
  input  logic                     result_valid,
  input  logic                     result_two_reader,
  input  logic                     host_request,
  input  logic                     host_write,
  input  logic [3:0]               host_select,
  input  logic [7:0]               host_address,
  input  logic [127:0]             host_write_data
);

  // ORIGINAL
  logic original_load_valid;
  logic original_load_valid_next;
  logic [1:0] original_load_tag;
  logic [14:0] original_load_offsets;
  logic [35:0] original_load_gains;
  logic [255:0] original_load_seeds;
  logic original_end_seeds_late;
  logic original_end_writeback_cancelled;
  logic original_writeback_pending;
  logic original_seed_read_pending;
  logic original_host_done;
  logic [127:0] original_host_read_data;

  svd_zone_tables #(.LMS_TAPS (LMS_TAPS)) original (
    .clk                     (clk),
    .rst                     (rst),
    .rst_next                (rst_next),
    .scan_en                 (1'b0),
    .wedge_start             (wedge_start),
    .wedge_start_next        (wedge_start_next),
    .wedge_bank_next         (wedge_bank_next),
    .wedge_zone              (wedge_zone),
    .wedge_tag               (wedge_tag),
    .wedge_end               (wedge_end),
    .coefficients            (coefficients),
    .result_valid            (result_valid),
    .result_two_reader       (result_two_reader),
    .load_valid              (original_load_valid),
    .load_valid_next         (original_load_valid_next),
    .load_tag                (original_load_tag),
    .load_offsets            (original_load_offsets),
    .load_gains              (original_load_gains),
    .load_seeds              (original_load_seeds),
    .end_seeds_late          (original_end_seeds_late),
    .end_writeback_cancelled (original_end_writeback_cancelled),
    .writeback_pending       (original_writeback_pending),
    .seed_read_pending       (original_seed_read_pending),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_select             (host_select),
    .host_address            (host_address),
    .host_write_data         (host_write_data),
    .host_done               (original_host_done),
    .host_read_data          (original_host_read_data)
  );

  // MUTANT
  logic mutant_load_valid;
  logic mutant_load_valid_next;
  logic [1:0] mutant_load_tag;
  logic [14:0] mutant_load_offsets;
  logic [35:0] mutant_load_gains;
  logic [255:0] mutant_load_seeds;
  logic mutant_end_seeds_late;
  logic mutant_end_writeback_cancelled;
  logic mutant_writeback_pending;
  logic mutant_seed_read_pending;
  logic mutant_host_done;
  logic [127:0] mutant_host_read_data;

  svd_zone_tables_mutant #(.LMS_TAPS (LMS_TAPS)) mutant (
    .clk                     (clk),
    .rst                     (rst),
    .rst_next                (rst_next),
    .scan_en                 (1'b0),
    .wedge_start             (wedge_start),
    .wedge_start_next        (wedge_start_next),
    .wedge_bank_next         (wedge_bank_next),
    .wedge_zone              (wedge_zone),
    .wedge_tag               (wedge_tag),
    .wedge_end               (wedge_end),
    .coefficients            (coefficients),
    .result_valid            (result_valid),
    .result_two_reader       (result_two_reader),
    .load_valid              (mutant_load_valid),
    .load_valid_next         (mutant_load_valid_next),
    .load_tag                (mutant_load_tag),
    .load_offsets            (mutant_load_offsets),
    .load_gains              (mutant_load_gains),
    .load_seeds              (mutant_load_seeds),
    .end_seeds_late          (mutant_end_seeds_late),
    .end_writeback_cancelled (mutant_end_writeback_cancelled),
    .writeback_pending       (mutant_writeback_pending),
    .seed_read_pending       (mutant_seed_read_pending),
    .host_request            (host_request),
    .host_write              (host_write),
    .host_select             (host_select),
    .host_address            (host_address),
    .host_write_data         (host_write_data),
    .host_done               (mutant_host_done),
    .host_read_data          (mutant_host_read_data)
  );

  // POWER-UP
  // The end line has no reset, so both copies start with the same one.
  logic powered_up = 1'b0;

  always_ff @(posedge clk) begin
    powered_up <= 1'b1;
  end

  // NEXT-CYCLE INPUTS
  // rst_next, wedge_start_next and wedge_bank_next are what rst, wedge_start and
  // wedge_zone[8] will be in the next cycle.
  logic rst_expected;
  logic wedge_start_expected;
  logic wedge_bank_expected;

  always_ff @(posedge clk) begin
    rst_expected <= rst_next;
    wedge_start_expected <= wedge_start_next;
    wedge_bank_expected <= wedge_bank_next;
  end

  // HOST ACCESS
  // A request lasts one cycle, and its fields are held until host_done. A reset drops it.
  logic         host_busy = 1'b0;
  logic         host_write_held;
  logic [3:0]   host_select_held;
  logic [7:0]   host_address_held;
  logic [127:0] host_write_data_held;

  always_ff @(posedge clk) begin
    if (rst | original_host_done) begin
      host_busy <= 1'b0;
    end else if (host_request) begin
      host_busy <= 1'b1;
    end
    if (host_request) begin
      host_write_held <= host_write;
      host_select_held <= host_select;
      host_address_held <= host_address;
      host_write_data_held <= host_write_data;
    end
  end

  always_comb begin
    if (!powered_up) begin
      for (int stage = 0; stage < 12; stage++) begin
        assume (mutant.end_zone[stage] == original.end_zone[stage]);
      end
    end else begin
      rst_next_kept: assume (rst == rst_expected);
      wedge_start_next_kept: assume (wedge_start == wedge_start_expected);
      wedge_bank_next_kept: assume (wedge_zone[8] == wedge_bank_expected);
    end
    if (host_busy) begin
      one_request: assume (!host_request);
      fields_held: assume ({host_write, host_select, host_address, host_write_data}
                           == {host_write_held, host_select_held, host_address_held, host_write_data_held});
    end
  end

  // CONTRACT
  // The original's SRAM gates are open in exactly the cycles with ce, which the wrapper's own
  // assertion checks in every simulation.
  always_comb begin
    og_ram0_contract: assume (original.g_bank[0].u_og_ram.clock_enable == original.g_bank[0].u_og_ram.ce);
    seed_ram_lo0_contract: assume (original.g_bank[0].u_seed_ram_lo.clock_enable == original.g_bank[0].u_seed_ram_lo.ce);
    seed_ram_hi0_contract: assume (original.g_bank[0].u_seed_ram_hi.clock_enable == original.g_bank[0].u_seed_ram_hi.ce);
    og_ram1_contract: assume (original.g_bank[1].u_og_ram.clock_enable == original.g_bank[1].u_og_ram.ce);
    seed_ram_lo1_contract: assume (original.g_bank[1].u_seed_ram_lo.clock_enable == original.g_bank[1].u_seed_ram_lo.ce);
    seed_ram_hi1_contract: assume (original.g_bank[1].u_seed_ram_hi.clock_enable == original.g_bank[1].u_seed_ram_hi.ce);
  end

  // SRAM READS
  // Each read returns a free word, the same in both copies. This stands for the arrays because
  // both copies drive every SRAM's pins alike in every cycle, so real arrays would hold the
  // same words.
  always_comb begin
    og_ram0_same_word: assume (mutant.g_bank[0].u_og_ram.u_macro.read_word == original.g_bank[0].u_og_ram.u_macro.read_word);
    seed_ram_lo0_same_word: assume (mutant.g_bank[0].u_seed_ram_lo.u_macro.read_word == original.g_bank[0].u_seed_ram_lo.u_macro.read_word);
    seed_ram_hi0_same_word: assume (mutant.g_bank[0].u_seed_ram_hi.u_macro.read_word == original.g_bank[0].u_seed_ram_hi.u_macro.read_word);
    og_ram1_same_word: assume (mutant.g_bank[1].u_og_ram.u_macro.read_word == original.g_bank[1].u_og_ram.u_macro.read_word);
    seed_ram_lo1_same_word: assume (mutant.g_bank[1].u_seed_ram_lo.u_macro.read_word == original.g_bank[1].u_seed_ram_lo.u_macro.read_word);
    seed_ram_hi1_same_word: assume (mutant.g_bank[1].u_seed_ram_hi.u_macro.read_word == original.g_bank[1].u_seed_ram_hi.u_macro.read_word);
  end

  always_comb begin
    og_ram0_pins_equal: assert ({mutant.g_bank[0].u_og_ram.u_macro.ce_in, mutant.g_bank[0].u_og_ram.u_macro.we_in,
                               mutant.g_bank[0].u_og_ram.u_macro.addr_in, mutant.g_bank[0].u_og_ram.u_macro.wd_in}
                              == {original.g_bank[0].u_og_ram.u_macro.ce_in, original.g_bank[0].u_og_ram.u_macro.we_in,
                                  original.g_bank[0].u_og_ram.u_macro.addr_in, original.g_bank[0].u_og_ram.u_macro.wd_in});
    seed_ram_lo0_pins_equal: assert ({mutant.g_bank[0].u_seed_ram_lo.u_macro.ce_in, mutant.g_bank[0].u_seed_ram_lo.u_macro.we_in,
                               mutant.g_bank[0].u_seed_ram_lo.u_macro.addr_in, mutant.g_bank[0].u_seed_ram_lo.u_macro.wd_in}
                              == {original.g_bank[0].u_seed_ram_lo.u_macro.ce_in, original.g_bank[0].u_seed_ram_lo.u_macro.we_in,
                                  original.g_bank[0].u_seed_ram_lo.u_macro.addr_in, original.g_bank[0].u_seed_ram_lo.u_macro.wd_in});
    seed_ram_hi0_pins_equal: assert ({mutant.g_bank[0].u_seed_ram_hi.u_macro.ce_in, mutant.g_bank[0].u_seed_ram_hi.u_macro.we_in,
                               mutant.g_bank[0].u_seed_ram_hi.u_macro.addr_in, mutant.g_bank[0].u_seed_ram_hi.u_macro.wd_in}
                              == {original.g_bank[0].u_seed_ram_hi.u_macro.ce_in, original.g_bank[0].u_seed_ram_hi.u_macro.we_in,
                                  original.g_bank[0].u_seed_ram_hi.u_macro.addr_in, original.g_bank[0].u_seed_ram_hi.u_macro.wd_in});
    og_ram1_pins_equal: assert ({mutant.g_bank[1].u_og_ram.u_macro.ce_in, mutant.g_bank[1].u_og_ram.u_macro.we_in,
                               mutant.g_bank[1].u_og_ram.u_macro.addr_in, mutant.g_bank[1].u_og_ram.u_macro.wd_in}
                              == {original.g_bank[1].u_og_ram.u_macro.ce_in, original.g_bank[1].u_og_ram.u_macro.we_in,
                                  original.g_bank[1].u_og_ram.u_macro.addr_in, original.g_bank[1].u_og_ram.u_macro.wd_in});
    seed_ram_lo1_pins_equal: assert ({mutant.g_bank[1].u_seed_ram_lo.u_macro.ce_in, mutant.g_bank[1].u_seed_ram_lo.u_macro.we_in,
                               mutant.g_bank[1].u_seed_ram_lo.u_macro.addr_in, mutant.g_bank[1].u_seed_ram_lo.u_macro.wd_in}
                              == {original.g_bank[1].u_seed_ram_lo.u_macro.ce_in, original.g_bank[1].u_seed_ram_lo.u_macro.we_in,
                                  original.g_bank[1].u_seed_ram_lo.u_macro.addr_in, original.g_bank[1].u_seed_ram_lo.u_macro.wd_in});
    seed_ram_hi1_pins_equal: assert ({mutant.g_bank[1].u_seed_ram_hi.u_macro.ce_in, mutant.g_bank[1].u_seed_ram_hi.u_macro.we_in,
                               mutant.g_bank[1].u_seed_ram_hi.u_macro.addr_in, mutant.g_bank[1].u_seed_ram_hi.u_macro.wd_in}
                              == {original.g_bank[1].u_seed_ram_hi.u_macro.ce_in, original.g_bank[1].u_seed_ram_hi.u_macro.we_in,
                                  original.g_bank[1].u_seed_ram_hi.u_macro.addr_in, original.g_bank[1].u_seed_ram_hi.u_macro.wd_in});
  end

  // OUTPUTS
  always_comb begin
    load_valid_equal: assert (mutant_load_valid == original_load_valid);
    load_valid_next_equal: assert (mutant_load_valid_next == original_load_valid_next);
    load_tag_equal: assert (mutant_load_tag == original_load_tag);
    load_offsets_equal: assert (mutant_load_offsets == original_load_offsets);
    load_gains_equal: assert (mutant_load_gains == original_load_gains);
    load_seeds_equal: assert (mutant_load_seeds == original_load_seeds);
    end_seeds_late_equal: assert (mutant_end_seeds_late == original_end_seeds_late);
    end_writeback_cancelled_equal: assert (mutant_end_writeback_cancelled == original_end_writeback_cancelled);
    writeback_pending_equal: assert (mutant_writeback_pending == original_writeback_pending);
    seed_read_pending_equal: assert (mutant_seed_read_pending == original_seed_read_pending);
    host_done_equal: assert (mutant_host_done == original_host_done);
    host_read_data_equal: assert (mutant_host_read_data == original_host_read_data);
  end

  // STATE
  // The mutant differs only in the enable registers of its SRAM gates, so every other register
  // must equal the original's, and every gate must be open in the cycles with ce.
  always_comb begin
    if (STATE_INVARIANTS) begin
      wedge_running_kept: assert (mutant.wedge_running == original.wedge_running);
      wedge_cancelled_kept: assert (mutant.wedge_cancelled == original.wedge_cancelled);
      seeds_loaded_kept: assert (mutant.seeds_loaded == original.seeds_loaded);
      end_valid_kept: assert (mutant.end_valid == original.end_valid);
      end_late_kept: assert (mutant.end_late == original.end_late);
      end_cancelled_kept: assert (mutant.end_cancelled == original.end_cancelled);
      read_pending_kept: assert (mutant.read_pending == original.read_pending);
      host_waiting_kept: assert (mutant.host_waiting == original.host_waiting);
      host_execute_kept: assert (mutant.host_execute == original.host_execute);
      host_cancels_due_kept: assert (mutant.host_cancels_due == original.host_cancels_due);
      read_stage_kept: assert (mutant.read_stage == original.read_stage);
      load_valid_kept: assert (mutant.load_valid == original.load_valid);
      host_read_stage_kept: assert (mutant.host_read_stage == original.host_read_stage);
      read_bank_kept: assert (mutant.read_bank == original.read_bank);
      read_tag_kept: assert (mutant.read_tag == original.read_tag);
      load_tag_kept: assert (mutant.load_tag == original.load_tag);
      host_read_select_kept: assert (mutant.host_read_select == original.host_read_select);
      shadow_og_kept: assert (mutant.shadow_og == original.shadow_og);
      shadow_seed_lo_kept: assert (mutant.shadow_seed_lo == original.shadow_seed_lo);
      shadow_seed_hi_kept: assert (mutant.shadow_seed_hi == original.shadow_seed_hi);
      for (int stage = 0; stage < 12; stage++) begin
        assert (mutant.end_zone[stage] == original.end_zone[stage]);
      end
      og_ram0_read_kept: assert (mutant.g_bank[0].u_og_ram.u_macro.rd_out == original.g_bank[0].u_og_ram.u_macro.rd_out);
      if (original.g_bank[0].u_og_ram.ce) begin
        og_ram0_gate_open: assert (mutant.g_bank[0].u_og_ram.clock_enable);
      end
      seed_ram_lo0_read_kept: assert (mutant.g_bank[0].u_seed_ram_lo.u_macro.rd_out == original.g_bank[0].u_seed_ram_lo.u_macro.rd_out);
      if (original.g_bank[0].u_seed_ram_lo.ce) begin
        seed_ram_lo0_gate_open: assert (mutant.g_bank[0].u_seed_ram_lo.clock_enable);
      end
      seed_ram_hi0_read_kept: assert (mutant.g_bank[0].u_seed_ram_hi.u_macro.rd_out == original.g_bank[0].u_seed_ram_hi.u_macro.rd_out);
      if (original.g_bank[0].u_seed_ram_hi.ce) begin
        seed_ram_hi0_gate_open: assert (mutant.g_bank[0].u_seed_ram_hi.clock_enable);
      end
      og_ram1_read_kept: assert (mutant.g_bank[1].u_og_ram.u_macro.rd_out == original.g_bank[1].u_og_ram.u_macro.rd_out);
      if (original.g_bank[1].u_og_ram.ce) begin
        og_ram1_gate_open: assert (mutant.g_bank[1].u_og_ram.clock_enable);
      end
      seed_ram_lo1_read_kept: assert (mutant.g_bank[1].u_seed_ram_lo.u_macro.rd_out == original.g_bank[1].u_seed_ram_lo.u_macro.rd_out);
      if (original.g_bank[1].u_seed_ram_lo.ce) begin
        seed_ram_lo1_gate_open: assert (mutant.g_bank[1].u_seed_ram_lo.clock_enable);
      end
      seed_ram_hi1_read_kept: assert (mutant.g_bank[1].u_seed_ram_hi.u_macro.rd_out == original.g_bank[1].u_seed_ram_hi.u_macro.rd_out);
      if (original.g_bank[1].u_seed_ram_hi.ce) begin
        seed_ram_hi1_gate_open: assert (mutant.g_bank[1].u_seed_ram_hi.clock_enable);
      end
    end
  end

endmodule
