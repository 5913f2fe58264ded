// Offset, gain and seed SRAMs of the zone tables, with seed load, write-back and host access.
module svd_zone_tables #(
  parameter int LMS_TAPS = 5
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_next,                 // rst of the next cycle
  input  logic                     scan_en,
  input  logic                     wedge_start,
  input  logic                     wedge_start_next,
  input  logic                     wedge_bank_next,          // wedge_zone[8] of the next cycle
  input  logic [8:0]               wedge_zone,
  input  logic [1:0]               wedge_tag,
  input  logic                     wedge_end,
  input  logic [3*LMS_TAPS*12-1:0] coefficients,
  input  logic                     result_valid,
  input  logic                     result_two_reader,
  output logic                     load_valid,
  output logic                     load_valid_next,          // load_valid of the next cycle, before the reset
  output logic [1:0]               load_tag,
  output logic [14:0]              load_offsets,
  output logic [35:0]              load_gains,
  output logic [255:0]             load_seeds,
  output logic                     end_seeds_late,           // cycle G + 12
  output logic                     end_writeback_cancelled,  // cycle G + 12
  output logic                     writeback_pending,
  output logic                     seed_read_pending,
  input  logic                     host_request,             // one cycle, with the fields below held until host_done
  input  logic                     host_write,
  input  logic [3:0]               host_select,
  input  logic [7:0]               host_address,
  input  logic [127:0]             host_write_data,
  output logic                     host_done,
  output logic [127:0]             host_read_data
);

  localparam int END_STAGES = 12;   // a wedge end in cycle G reaches the last stage in G + 12

  // CURRENT WEDGE
  logic wedge_running;
  logic wedge_cancelled;
  logic seeds_loaded;

  // END LINE
  logic [END_STAGES-1:0] end_valid;
  logic [END_STAGES-1:0] end_late;
  logic [END_STAGES-1:0] end_cancelled;
  logic [8:0]            end_zone [END_STAGES];

  // HOST CLASSIFICATION
  logic       host_waiting;
  logic       host_pending;
  logic       host_seed_write;
  logic [8:0] host_seed_zone;
  logic       host_hits_wedge;
  logic [END_STAGES-1:0] host_hits_end;
  logic       host_in_use;
  logic       host_grant;
  logic       host_execute;

  assign host_pending = host_request | host_waiting;
  assign host_seed_write = (host_pending | host_execute) & host_write & (host_select[3:2] == 2'b10);
  assign host_seed_zone = {host_select[1], host_address};
  assign host_hits_wedge = host_seed_write & (wedge_running | wedge_start) & (wedge_zone == host_seed_zone);

  always_comb begin
    host_in_use = host_hits_wedge;
    for (int stage = 0; stage < END_STAGES; stage++) begin
      host_hits_end[stage] = host_seed_write & end_valid[stage] & (end_zone[stage] == host_seed_zone);
      host_in_use = host_in_use | host_hits_end[stage];
    end
  end

  // WRITE-BACK
  logic writeback_issue;
  logic writeback_due;
  logic writeback_due_next;
  logic host_cancels_due;   // the host write now executing hits the write-back due now

  assign writeback_due = end_valid[END_STAGES - 1] & ~end_late[END_STAGES - 1] & ~end_cancelled[END_STAGES - 1];
  assign writeback_due_next = end_valid[END_STAGES - 2] & ~end_late[END_STAGES - 2] & ~end_cancelled[END_STAGES - 2];
  assign writeback_issue = writeback_due & ~host_cancels_due;

  always_comb begin
    writeback_pending = 1'b0;
    for (int stage = 0; stage < END_STAGES; stage++) begin
      writeback_pending = writeback_pending | (end_valid[stage] & ~end_late[stage] & ~end_cancelled[stage]);
    end
  end

  assign end_seeds_late = end_late[END_STAGES - 1];
  assign end_writeback_cancelled = end_cancelled[END_STAGES - 1] | host_cancels_due;

  // SEED READ
  logic read_pending;
  logic read_pending_now;
  logic read_issue;

  assign read_pending_now = wedge_start | read_pending;
  assign seed_read_pending = read_pending_now;

  // A host access is granted in one cycle and executes in the next, so the
  // SRAM pins never wait for the zone compares. A write to a seed entry in
  // use goes at once, since it cancels that write-back. It yields only to
  // the write-back of another wedge.
  always_comb begin
    if (~host_pending) begin
      host_grant = 1'b0;
    end else if (host_in_use) begin
      host_grant = ~writeback_due_next | host_hits_end[END_STAGES - 2];
    end else begin
      host_grant = ~read_pending_now & ~writeback_pending;
    end
  end

  assign read_issue = read_pending_now & ~writeback_pending & ~host_execute;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      host_waiting <= 1'b0;
      host_execute <= 1'b0;
      host_cancels_due <= 1'b0;
    end else begin
      read_pending <= read_pending_now & ~read_issue;
      host_waiting <= host_pending & ~host_grant;
      host_execute <= host_grant;
      host_cancels_due <= host_grant & host_hits_end[END_STAGES - 2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wedge_running <= 1'b0;
      wedge_cancelled <= 1'b0;
      seeds_loaded <= 1'b0;
    end else if (wedge_start) begin
      wedge_running <= ~wedge_end;
      wedge_cancelled <= host_execute & host_hits_wedge;
      seeds_loaded <= 1'b0;
    end else begin
      if (wedge_end) begin
        wedge_running <= 1'b0;
      end
      if (host_execute & host_hits_wedge) begin
        wedge_cancelled <= 1'b1;
      end
      if (load_valid & (load_tag == wedge_tag)) begin
        seeds_loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= '0;
    end else begin
      end_valid <= {end_valid[END_STAGES-2:0], wedge_end};
    end
  end

  // The seeds count as loaded by G when the taps show them in cycle G. A
  // wedge whose gate falls right after its start ends in its wedge_start cycle.
  always_ff @(posedge clk) begin
    end_zone[0] <= wedge_zone;
    end_late[0] <= wedge_start | ~seeds_loaded;
    end_cancelled[0] <= (wedge_cancelled & ~wedge_start) | (host_execute & host_hits_wedge);
    for (int stage = 1; stage < END_STAGES; stage++) begin
      end_zone[stage] <= end_zone[stage - 1];
      end_late[stage] <= end_late[stage - 1];
      end_cancelled[stage] <= end_cancelled[stage - 1] | (host_execute & host_hits_end[stage - 1]);
    end
  end

  // READ PIPELINE
  logic         read_stage;
  logic         read_bank;
  logic [1:0]   read_tag;
  logic         host_read_stage;
  logic [3:0]   host_read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 1'b0;
      load_valid <= 1'b0;
      host_read_stage <= 1'b0;
    end else begin
      read_stage <= read_issue;
      load_valid <= read_stage;
      host_read_stage <= host_execute & ~host_write;
    end
  end

  assign load_valid_next = read_stage;

  always_ff @(posedge clk) begin
    read_bank <= wedge_zone[8];
    read_tag <= wedge_tag;
    load_tag <= read_tag;
    host_read_select <= host_select;
  end

  // ACCESSES OF THE NEXT CYCLE
  // The SRAM clock gates load their enables a cycle ahead, from the next state of the
  // read, write-back and host terms below.
  logic [END_STAGES-1:0] end_valid_next;
  logic [END_STAGES-1:0] end_late_next;
  logic [END_STAGES-1:0] end_cancelled_next;
  logic                  host_execute_next;
  logic                  read_pending_now_next;
  logic                  writeback_pending_next;
  logic                  read_issue_next;
  logic                  writeback_issue_next;

  assign end_valid_next = rst ? '0 : {end_valid[END_STAGES-2:0], wedge_end};
  assign end_late_next = {end_late[END_STAGES-2:0], wedge_start | ~seeds_loaded};
  assign host_execute_next = host_grant & ~rst;
  assign read_pending_now_next = wedge_start_next | (read_pending_now & ~read_issue & ~rst);

  always_comb begin
    end_cancelled_next[0] = (wedge_cancelled & ~wedge_start) | (host_execute & host_hits_wedge);
    for (int stage = 1; stage < END_STAGES; stage++) begin
      end_cancelled_next[stage] = end_cancelled[stage - 1] | (host_execute & host_hits_end[stage - 1]);
    end
  end

  assign writeback_pending_next = |(end_valid_next & ~end_late_next & ~end_cancelled_next);
  assign read_issue_next = read_pending_now_next & ~writeback_pending_next & ~host_execute_next;
  assign writeback_issue_next = end_valid_next[END_STAGES - 1] & ~end_late_next[END_STAGES - 1]
                              & ~end_cancelled_next[END_STAGES - 1]
                              & ~(host_grant & host_hits_end[END_STAGES - 2] & ~rst);

  // SRAMS
  // The synchronous reset blocks every access at the SRAM pins, so a reset
  // cycle never executes a write whose answer it would lose.
  logic         access_enable;
  logic [63:0]  og_rdata      [2];
  logic [127:0] seed_lo_rdata [2];
  logic [127:0] seed_hi_rdata [2];
  logic [255:0] writeback_word;
  logic         writeback_two_reader;

  assign writeback_two_reader = result_valid & result_two_reader;
  assign access_enable = ~rst;

  // Reader 2 in two-reader mode and the unused bits keep the loaded seeds
  always_comb begin
    writeback_word = load_seeds;
    for (int tap = 0; tap < 3 * LMS_TAPS; tap++) begin
      if ((tap < 2 * LMS_TAPS) | ~writeback_two_reader) begin
        writeback_word[tap * 12 +: 12] = coefficients[tap * 12 +: 12];
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic        og_host;
    logic        lo_host;
    logic        hi_host;
    logic        bank_read;
    logic        bank_writeback;
    logic        bank_read_next;
    logic        bank_writeback_next;
    logic        og_host_next;
    logic        lo_host_next;
    logic        hi_host_next;
    logic [7:0]  seed_address;
    logic [127:0] lo_write_data;
    logic [127:0] hi_write_data;

    assign og_host = host_execute & (host_select == 4'(4 + bank));
    assign lo_host = host_execute & (host_select == 4'(8 + 2 * bank));
    assign hi_host = host_execute & (host_select == 4'(9 + 2 * bank));
    assign bank_read = read_issue & (wedge_zone[8] == 1'(bank));
    assign bank_writeback = writeback_issue & (end_zone[END_STAGES - 1][8] == 1'(bank));

    // The host fields are held from the grant to the execution
    assign og_host_next = host_execute_next & (host_select == 4'(4 + bank));
    assign lo_host_next = host_execute_next & (host_select == 4'(8 + 2 * bank));
    assign hi_host_next = host_execute_next & (host_select == 4'(9 + 2 * bank));
    assign bank_read_next = read_issue_next & (wedge_bank_next == 1'(bank));
    assign bank_writeback_next = writeback_issue_next & (end_zone[END_STAGES - 2][8] == 1'(bank));

    always_comb begin
      if (read_issue) begin
        seed_address = wedge_zone[7:0];
      end else if (writeback_issue) begin
        seed_address = end_zone[END_STAGES - 1][7:0];
      end else begin
        seed_address = host_address;
      end
    end

    // Each bank selects its own write data, beside its own SRAMs
    assign lo_write_data = bank_writeback ? writeback_word[127:0] : host_write_data;
    assign hi_write_data = bank_writeback ? writeback_word[255:128] : host_write_data;

    svd_sram_256x64 u_og_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      ((bank_read | og_host) & access_enable),
      .ce_next ((bank_read_next | og_host_next) & ~rst_next),
      .we      (og_host & host_write),
      .addr    (read_issue ? wedge_zone[7:0] : host_address),
      .wdata   (host_write_data[63:0]),
      .rdata   (og_rdata[bank])
    );

    svd_sram_256x128 u_seed_ram_lo (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      ((bank_read | bank_writeback | lo_host) & access_enable),
      .ce_next ((bank_read_next | bank_writeback_next | lo_host_next) & ~rst_next),
      .we      (bank_writeback | (lo_host & host_write)),
      .addr    (seed_address),
      .wdata   (lo_write_data),
      .rdata   (seed_lo_rdata[bank])
    );

    svd_sram_256x128 u_seed_ram_hi (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      ((bank_read | bank_writeback | hi_host) & access_enable),
      .ce_next ((bank_read_next | bank_writeback_next | hi_host_next) & ~rst_next),
      .we      (bank_writeback | (hi_host & host_write)),
      .addr    (seed_address),
      .wdata   (hi_write_data),
      .rdata   (seed_hi_rdata[bank])
    );
  end

  // SHADOW
  logic [63:0]  shadow_og;
  logic [127:0] shadow_seed_lo;
  logic [127:0] shadow_seed_hi;
  logic [1:0]   shadow_clk;

  for (genvar part = 0; part < 2; part++) begin : g_shadow_gate
    svd_clock_gate u_gate (
      .clk       (clk),
      .enable    (read_stage),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk[part])
    );
  end

  always_ff @(posedge shadow_clk[0]) begin
    shadow_og <= og_rdata[read_bank];
    shadow_seed_lo <= seed_lo_rdata[read_bank];
  end

  always_ff @(posedge shadow_clk[1]) begin
    shadow_seed_hi <= seed_hi_rdata[read_bank];
  end

  assign load_seeds = {shadow_seed_hi, shadow_seed_lo};

  always_comb begin
    for (int reader = 0; reader < 3; reader++) begin
      load_offsets[reader * 5 +: 5] = shadow_og[reader * 17 +: 5];
      load_gains[reader * 12 +: 12] = shadow_og[reader * 17 + 5 +: 12];
    end
  end

  // HOST READ DATA
  always_comb begin
    case (host_read_select)
      4'd4:    host_read_data = {64'd0, og_rdata[0]};
      4'd5:    host_read_data = {64'd0, og_rdata[1]};
      4'd8:    host_read_data = seed_lo_rdata[0];
      4'd9:    host_read_data = seed_hi_rdata[0];
      4'd10:   host_read_data = seed_lo_rdata[1];
      default: host_read_data = seed_hi_rdata[1];
    endcase
  end

  // A write is answered in the cycle it is executed, so a reset can never
  // separate the write from its response.
  assign host_done = (host_execute & host_write) | host_read_stage;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (end_valid[END_STAGES - 1] == result_valid);
      assert (!(read_issue & (writeback_issue | host_execute)));
      assert (!(writeback_issue & host_execute));
    end
  end

endmodule
