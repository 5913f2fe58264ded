// Directed runs that reset one clock domain alone in mid-traffic.
`timescale 1ns/1ps
module svd_tb_reset_runs;

  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] NCO_STEP = 6'h02;
  localparam logic [5:0] FIELDS = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;
  localparam logic [5:0] MEM_ADDR = 6'h05;
  localparam logic [5:0] MEM_DATA_HI = 6'h06;
  localparam logic [5:0] MEM_WRITE = 6'h07;
  localparam logic [5:0] ID = 6'h00;

  localparam logic [63:0] DIRECTED_CONTROL = 64'h0002_0041;
  localparam logic [63:0] ADAPTING_CONTROL = 64'h0002_0045;
  localparam logic [63:0] FIELDS_RESET = 64'h0100_A5F0_030F_2040;
  localparam logic [63:0] MARK_AT_ONCE_FIELDS = 64'h0100_FFFF_030F_1000;
  localparam logic [63:0] UNITY_GAINS = {13'd0, 12'h400, 5'd0, 12'h400, 5'd0, 12'h400, 5'd0};
  localparam logic [63:0] PHASE_ZERO_WORD = 64'h0000_0000_1000_0000;

  localparam logic [8:0] ZONE_A = 9'd37;
  localparam logic [8:0] ZONE_B = 9'd300;
  localparam logic [8:0] ZONE_C = 9'd301;
  localparam logic [8:0] ZONE_D = 9'd77;
  localparam logic [15:0] GRAY = 16'h3F17;
  localparam int FRAME_CYCLES = 300;

  // Delays from the end of a request frame, each putting a 3 ns pulse wholly
  // between two clk_ring edges.
  localparam real SHORT_RESET_DELAYS [7] = '{10.5, 20.5, 21.5, 30.5, 31.5, 40.5, 50.5};

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] NOT_READY = 8'd2;
  localparam logic [7:0] ABORTED = 8'd3;

  // SET-UP
  task automatic setup();
    oeiras_svd_tb.player.play("base", 1'b0);
    oeiras_svd_tb.extend_deadline(400000.0);
    oeiras_svd_tb.ring.load_directed_coefficients();
    oeiras_svd_tb.ring.restore_directed_registers(DIRECTED_CONTROL);
    oeiras_svd_tb.ring.prepare_zone(ZONE_A);
    oeiras_svd_tb.ring.prepare_zone(ZONE_B);
    oeiras_svd_tb.ring.prepare_zone(ZONE_C);
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_B + 9'd1, UNITY_GAINS);
  endtask

  task automatic next_wedge_number(output int number);
    logic [63:0] status;
    oeiras_svd_tb.ring.read_register(STATUS, status);
    number = status[15:0];
  endtask

  task automatic wait_ch_cycles(input int count);
    repeat (count) @(posedge oeiras_svd_tb.clk_ch);
  endtask

  task automatic wait_words(input int count, input string what);
    int waited;
    waited = 0;
    while (oeiras_svd_tb.servo.words_taken < count && waited < 4000) begin
      @(posedge oeiras_svd_tb.clk_svc);
      waited++;
    end
    if (oeiras_svd_tb.servo.words_taken < count)
      oeiras_svd_tb.fail($sformatf("%s: only %0d words taken, waited for %0d",
                                   what, oeiras_svd_tb.servo.words_taken, count));
  endtask

  // A write cut by the reset is either done before it or not at all, so
  // every register shows its reset value once the ring is ready again.
  task automatic expect_reset_registers(input string what);
    oeiras_svd_tb.ring.wait_ready();
    oeiras_svd_tb.ring.expect_register(CONTROL, 64'd0, what);
    oeiras_svd_tb.ring.expect_register(NCO_STEP, 64'h1_0000, what);
    oeiras_svd_tb.ring.expect_register(FIELDS, FIELDS_RESET, what);
    oeiras_svd_tb.ring.expect_register(MEM_ADDR, 64'd0, what);
    oeiras_svd_tb.ring.expect_register(MEM_DATA_HI, 64'd0, what);
  endtask

  task automatic after_ch_reset(input logic [63:0] control);
    oeiras_svd_tb.ring.wait_ready();
    oeiras_svd_tb.ring.restore_directed_registers(control);
  endtask

  // ONE-CYCLE RESETS
  // The pin is low from a tenth to nine tenths of a period after a rising edge
  // of its own clock. The synchronizer's first stage then releases at the next
  // edge, and the domain sees exactly one cycle of reset.
  task automatic one_cycle_ch_reset();
    @(posedge oeiras_svd_tb.clk_ch);
    #(0.1 * oeiras_svd_tb.period_ns);
    oeiras_svd_tb.set_ch_reset(1'b0);
    #(0.8 * oeiras_svd_tb.period_ns);
    oeiras_svd_tb.set_ch_reset(1'b1);
  endtask

  task automatic one_cycle_svc_reset();
    @(posedge oeiras_svd_tb.clk_svc);
    #0.25;
    oeiras_svd_tb.set_svc_reset(1'b0);
    #2.0;
    oeiras_svd_tb.set_svc_reset(1'b1);
  endtask

  task automatic one_cycle_ring_reset();
    @(posedge oeiras_svd_tb.clk_ring);
    #1.0;
    oeiras_svd_tb.set_ring_reset(1'b0);
    #8.0;
    oeiras_svd_tb.set_ring_reset(1'b1);
  endtask

  // RESET OF CLK_CH
  task automatic reset_ch();
    logic [255:0] seed;
    logic [63:0]  value;
    logic [63:0]  written;
    logic [127:0] word;
    logic [7:0]   status;
    logic [63:0]  data;
    int           groups;
    int           words;
    int           first;
    string        what;

    setup();

    // A wedge cut by the reset in the middle of its third gap gives no group
    // and no write-back.
    what = "reset_ch mid-wedge";
    oeiras_svd_tb.ring.write_register(CONTROL, ADAPTING_CONTROL);
    groups = oeiras_svd_tb.servo.group_count;
    fork
      oeiras_svd_tb.channel.plain_wedge(ZONE_A, 600, 20, 200, 30, 5, 40);
      begin
        wait_ch_cycles(300);
        oeiras_svd_tb.pulse_ch_reset(7.3);
      end
    join
    oeiras_svd_tb.channel.idle(300);
    oeiras_svd_tb.ring.wait_ready();
    oeiras_svd_tb.ring.expect_register(CONTROL, 64'd0, what);
    oeiras_svd_tb.ring.expect_register(NCO_STEP, 64'h1_0000, what);
    oeiras_svd_tb.ring.expect_register(FIELDS, FIELDS_RESET, what);
    oeiras_svd_tb.ring.expect_register(STATUS, 64'd0, what);
    oeiras_svd_tb.ring.expect_register(MEM_ADDR, 64'd0, what);
    oeiras_svd_tb.ring.expect_register(MEM_DATA_HI, 64'd0, what);
    oeiras_svd_tb.ring.read_seed(ZONE_A, seed);
    if (seed !== oeiras_svd_tb.ring.unit_seed())
      oeiras_svd_tb.fail($sformatf("%s: seed of zone %0d is %064h after the reset, expected the loaded seed", what, ZONE_A, seed));
    oeiras_svd_tb.servo.expect_quiet(groups, 200.0, what);
    after_ch_reset(DIRECTED_CONTROL);

    // The gap counts have no reset of their own, so the first wedge after the
    // reset must count only its own four gaps, the first of which starts with
    // its start cycle.
    what = "reset_ch first wedge after a reset in a dropout";
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 300, 20, 0, 3, 4, 4);
    oeiras_svd_tb.channel.idle(100);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, 0, ZONE_A, 0, 0, what, 12, 4);
    if (oeiras_svd_tb.servo.word(groups, 7) !== {32'd300, 32'd300})
      oeiras_svd_tb.fail($sformatf("%s: word 7 is %016h, expected 300 symbols and 300 gate-high cycles",
                                   what, oeiras_svd_tb.servo.word(groups, 7)));

    // The shortest reset, between two clk_ch edges, while symbols flow. The
    // tap lines come out of it empty, so in a wedge of zero samples every
    // decision is +1 even with tap 1 at -4.0. With no preamble, a 16-symbol
    // window and an all-ones mark, the mark is found at symbol 15.
    what = "reset_ch shortest reset mid-wedge";
    seed = '0;
    for (int reader = 0; reader < 3; reader++)
      seed[12 * (reader * oeiras_svd_tb.ring.taps + 1) +: 12] = 12'hC00;
    oeiras_svd_tb.ring.write_seed(ZONE_D, seed);
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_D, UNITY_GAINS);
    fork
      oeiras_svd_tb.channel.plain_wedge(ZONE_A, 300, 20);
      begin
        wait_ch_cycles(150);
        #(0.3 * oeiras_svd_tb.period_ns);
        oeiras_svd_tb.pulse_ch_reset(0.4 * oeiras_svd_tb.period_ns);
      end
    join
    oeiras_svd_tb.channel.idle(100);
    oeiras_svd_tb.ring.wait_ready();
    oeiras_svd_tb.ring.write_register(FIELDS, MARK_AT_ONCE_FIELDS);
    oeiras_svd_tb.ring.write_register(CONTROL, DIRECTED_CONTROL);
    next_wedge_number(first);
    groups = oeiras_svd_tb.servo.group_count;
    oeiras_svd_tb.channel.plain_wedge(ZONE_D, 120, 0, 110, 10);
    oeiras_svd_tb.channel.idle(100);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, first, ZONE_D, 0, 0, what, 10, 1);
    if (oeiras_svd_tb.servo.flag(groups, 48) !== 1'b1 || oeiras_svd_tb.servo.flag(groups, 49) !== 1'b0)
      oeiras_svd_tb.fail($sformatf("%s: header %016h, expected sam_found and not sam_timeout",
                                   what, oeiras_svd_tb.servo.word(groups, 0)));
    oeiras_svd_tb.ring.restore_directed_registers(DIRECTED_CONTROL);

    // A ring write in flight takes effect at most once.
    what = "reset_ch write in flight";
    for (int trial = 0; trial < 10; trial++) begin
      written = UNITY_GAINS | 64'(trial + 1);
      oeiras_svd_tb.ring.write_register(MEM_ADDR, {52'd0, 3'b010, ZONE_B[8], ZONE_B[7:0]});
      oeiras_svd_tb.ring.send_request(1'b1, MEM_WRITE, written, 1'b0);
      #(0.5 + 7.3 * trial);
      oeiras_svd_tb.pulse_ch_reset(5.0);
      oeiras_svd_tb.ring.wait_response(status, data);
      $display("%s: reset %0.1f ns after the frame, response %02h", what, 0.5 + 7.3 * trial, status);
      if (status != OK && status != NOT_READY && status != ABORTED)
        oeiras_svd_tb.fail($sformatf("%s: response status %02h, expected OK, NOT_READY or ABORTED", what, status));
      #200;
      if (oeiras_svd_tb.ring.pending_responses() != 0)
        oeiras_svd_tb.fail($sformatf("%s: more than one response", what));
      expect_reset_registers(what);
      after_ch_reset(DIRECTED_CONTROL);
      oeiras_svd_tb.ring.read_offsets_gains(ZONE_B, value);
      if (status == OK && value !== written)
        oeiras_svd_tb.fail($sformatf("%s: answered OK but zone %0d holds %016h, expected %016h", what, ZONE_B, value, written));
      if (status != OK && value !== UNITY_GAINS)
        oeiras_svd_tb.fail($sformatf("%s: answered %02h but zone %0d holds %016h, expected %016h",
                                     what, status, ZONE_B, value, UNITY_GAINS));
      oeiras_svd_tb.ring.read_offsets_gains(ZONE_B + 9'd1, value);
      if (value !== UNITY_GAINS)
        oeiras_svd_tb.fail($sformatf("%s: zone %0d holds %016h, so the write ran twice", what, ZONE_B + 1, value));
      oeiras_svd_tb.ring.read_memory(4'd0, 8'd0, word);
      if (word[63:0] !== PHASE_ZERO_WORD)
        oeiras_svd_tb.fail($sformatf("%s: coefficient word 0 holds %016h, so the write ran again after the reset", what, word[63:0]));
      oeiras_svd_tb.ring.write_offsets_gains(ZONE_B, UNITY_GAINS);
    end

    // Groups committed before the reset arrive whole and in order, with
    // their gap counts.
    what = "reset_ch during delivery";
    next_wedge_number(first);
    oeiras_svd_tb.servo.set_take(1'b0);
    groups = oeiras_svd_tb.servo.group_count;
    words = oeiras_svd_tb.servo.words_taken;
    oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, 241, 1, 15, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.frame_wedge(ZONE_C, GRAY, FRAME_CYCLES, 240, 2, 20, 3);
    oeiras_svd_tb.channel.idle(200);
    fork
      begin
        oeiras_svd_tb.channel.start_pulse(ZONE_A, 20);
        oeiras_svd_tb.channel.gate_high(600, 20);
        oeiras_svd_tb.channel.idle(1);
      end
      begin
        wait_ch_cycles(50);
        oeiras_svd_tb.servo.set_take(1'b1);
        wait_words(words + 3, what);
        oeiras_svd_tb.pulse_ch_reset(6.1);
      end
    join
    oeiras_svd_tb.channel.idle(300);
    oeiras_svd_tb.servo.wait_groups(groups + 2, 2000.0, what);
    oeiras_svd_tb.servo.expect_quiet(groups + 2, 200.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups, first, ZONE_A, GRAY, 1'b0, 15, 15, FRAME_CYCLES, 0, 0, what);
    oeiras_svd_tb.servo.check_frame_group(groups + 1, first + 1, ZONE_C, GRAY, 1'b0, 40, 20, FRAME_CYCLES, 0, 0, what);
    if (oeiras_svd_tb.servo.partial_groups != 0)
      oeiras_svd_tb.fail($sformatf("%s: %0d groups delivered in part", what, oeiras_svd_tb.servo.partial_groups));
    after_ch_reset(DIRECTED_CONTROL);
    oeiras_svd_tb.channel.frame_wedge(ZONE_C, GRAY, FRAME_CYCLES, 250, 3, 5, 6);
    oeiras_svd_tb.servo.wait_groups(groups + 3, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups + 2, 0, ZONE_C, GRAY, 1'b0, 15, 5, FRAME_CYCLES, 0, 0,
                                          "reset_ch first wedge after the reset");

    // A 3 ns reset between clk_ring edges about the time the request is
    // forwarded. A response must come, and the write acts at most once.
    what = "reset_ch short reset";
    foreach (SHORT_RESET_DELAYS[trial]) begin
      written = UNITY_GAINS | 64'(16 + trial);
      oeiras_svd_tb.ring.write_register(MEM_ADDR, {52'd0, 3'b010, ZONE_B[8], ZONE_B[7:0]});
      oeiras_svd_tb.ring.send_request(1'b1, MEM_WRITE, written, 1'b0);
      #(SHORT_RESET_DELAYS[trial]);
      oeiras_svd_tb.pulse_ch_reset(3.0);
      oeiras_svd_tb.ring.wait_response(status, data);
      $display("%s: reset %0.1f ns after the frame, response %02h", what, SHORT_RESET_DELAYS[trial], status);
      if (status != OK && status != NOT_READY && status != ABORTED)
        oeiras_svd_tb.fail($sformatf("%s: response status %02h, expected OK, NOT_READY or ABORTED", what, status));
      expect_reset_registers(what);
      after_ch_reset(DIRECTED_CONTROL);
      oeiras_svd_tb.ring.read_offsets_gains(ZONE_B, value);
      if ((status == OK) ? (value !== written) : (value !== UNITY_GAINS))
        oeiras_svd_tb.fail($sformatf("%s: answered %02h and zone %0d holds %016h", what, status, ZONE_B, value));
      oeiras_svd_tb.ring.write_offsets_gains(ZONE_B, UNITY_GAINS);
    end

    // An access in the first clk_ring cycle after a short reset, then a wedge
    // as soon as enable is written again.
    what = "reset_ch access after reset";
    @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    oeiras_svd_tb.pulse_ch_reset(3.0);
    oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    $display("%s: first response %02h", what, status);
    if (status == OK) begin
      if (data[63:8] != 56'h5356_0001_0000_00)
        oeiras_svd_tb.fail($sformatf("%s: ID reads %016h", what, data));
    end else if (status != NOT_READY) begin
      oeiras_svd_tb.fail($sformatf("%s: response status %02h, expected OK or NOT_READY", what, status));
    end
    oeiras_svd_tb.ring.wait_ready();
    oeiras_svd_tb.ring.write_register(NCO_STEP, 64'h1_0000);
    oeiras_svd_tb.ring.write_register(FIELDS, 64'h0100_A5F0_030F_4040);
    groups = oeiras_svd_tb.servo.group_count;
    oeiras_svd_tb.ring.write_register(CONTROL, DIRECTED_CONTROL);
    oeiras_svd_tb.channel.plain_wedge(ZONE_C, 300, 20, 281, 1, 10, 2);
    oeiras_svd_tb.channel.idle(100);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, 0, ZONE_C, 0, 0, what, 10, 10);
    if (oeiras_svd_tb.servo.word(groups, 7) !== {32'd300, 32'd300})
      oeiras_svd_tb.fail($sformatf("%s: word 7 is %016h, expected 300 symbols and 300 gate-high cycles",
                                   what, oeiras_svd_tb.servo.word(groups, 7)));
    oeiras_svd_tb.servo.expect_quiet(groups + 1, 300.0, what);

    // One cycle of reset in an adapting three-reader wedge, and a ring request
    // at the first clk_ring edge after it. The cut wedge gives no group and no
    // write-back. Its samples of -20 leave every tap line holding u = -160, and
    // a tap line stage that kept its sample through the reset would show in
    // the first decision of the next wedge.
    what = "reset_ch one-cycle reset";
    oeiras_svd_tb.ring.write_register(CONTROL, ADAPTING_CONTROL);
    groups = oeiras_svd_tb.servo.group_count;
    fork
      oeiras_svd_tb.channel.plain_wedge(ZONE_A, 300, -20);
      begin
        wait_ch_cycles(150);
        one_cycle_ch_reset();
        oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b1);
        oeiras_svd_tb.ring.wait_response(status, data);
        $display("%s: first response %02h", what, status);
        if (status == OK) begin
          if (data[63:8] != 56'h5356_0001_0000_00)
            oeiras_svd_tb.fail($sformatf("%s: ID reads %016h", what, data));
        end else if (status != NOT_READY) begin
          oeiras_svd_tb.fail($sformatf("%s: response status %02h, expected OK or NOT_READY", what, status));
        end
      end
    join
    oeiras_svd_tb.channel.idle(100);
    expect_reset_registers(what);
    oeiras_svd_tb.ring.expect_register(STATUS, 64'd0, what);
    oeiras_svd_tb.ring.read_seed(ZONE_A, seed);
    if (seed !== oeiras_svd_tb.ring.unit_seed())
      oeiras_svd_tb.fail($sformatf("%s: seed of zone %0d is %064h after the reset, expected the loaded seed", what, ZONE_A, seed));
    oeiras_svd_tb.servo.expect_quiet(groups, 100.0, what);

    // The model's case starts from the clk_ch reset state and writes every
    // register and memory word that it uses. Its first wedge starts in the
    // first port cycle after enable is written, lasts three cycles, so its
    // seeds load late, and has zone 45's seed of 85 on reader 2 tap 3.
    oeiras_svd_tb.player.play("after_reset", 1'b0);

    // A zone memory write is cut by a reset that starts one clk_ch period
    // later in each trial, until the write is answered OK. One trial then has
    // the reset begin in the cycle in which the write is taken, and every
    // trial must be answered and leave the ring working.
    what = "reset_ch reset stepped across a zone write";
    begin
      real delay_ns;
      int  trial;
      delay_ns = 0.5;
      trial = 0;
      do begin
        written = UNITY_GAINS | 64'(32 + trial);
        oeiras_svd_tb.ring.wait_ready();
        oeiras_svd_tb.ring.write_register(MEM_ADDR, {52'd0, 3'b010, ZONE_B[8], ZONE_B[7:0]});
        oeiras_svd_tb.ring.send_request(1'b1, MEM_WRITE, written, 1'b0);
        #(delay_ns);
        oeiras_svd_tb.pulse_ch_reset(3.0 * oeiras_svd_tb.period_ns);
        oeiras_svd_tb.ring.wait_response(status, data);
        if (status != OK && status != NOT_READY && status != ABORTED)
          oeiras_svd_tb.fail($sformatf("%s: reset %0.1f ns after the frame, response status %02h, expected OK, NOT_READY or ABORTED",
                                       what, delay_ns, status));
        delay_ns += oeiras_svd_tb.period_ns;
        trial++;
      end while (status != OK && status != 8'hFF && trial < 100);
      $display("%s: first OK after %0d trials, reset %0.1f ns after the frame", what, trial, delay_ns - oeiras_svd_tb.period_ns);
      if (status != OK)
        oeiras_svd_tb.fail($sformatf("%s: no trial answered OK", what));
      expect_reset_registers(what);
      oeiras_svd_tb.ring.read_offsets_gains(ZONE_B, value);
      if (value !== written)
        oeiras_svd_tb.fail($sformatf("%s: answered OK but zone %0d holds %016h, expected %016h", what, ZONE_B, value, written));
      oeiras_svd_tb.ring.write_offsets_gains(ZONE_B, UNITY_GAINS);
    end
  endtask

  // RESET OF CLK_SVC
  task automatic reset_svc();
    int    groups;
    int    words;
    int    partial;
    int    first;
    real   release_ns;
    real   latency_ns;
    string what;

    setup();
    next_wedge_number(first);

    // A reset during delivery with both entries full flushes them.
    what = "reset_svc during delivery";
    oeiras_svd_tb.servo.set_take(1'b0);
    groups = oeiras_svd_tb.servo.group_count;
    words = oeiras_svd_tb.servo.words_taken;
    partial = oeiras_svd_tb.servo.partial_groups;
    oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, 250, 1, 8, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.frame_wedge(ZONE_C, GRAY, FRAME_CYCLES, 260, 2, 5, 4);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.set_take(1'b1);
    wait_words(words + 3, what);
    oeiras_svd_tb.set_svc_reset(1'b0);
    #20.0;
    oeiras_svd_tb.set_svc_reset(1'b1);
    oeiras_svd_tb.channel.idle(300);
    if (oeiras_svd_tb.servo.group_count != groups || oeiras_svd_tb.servo.word_in_group != 0)
      oeiras_svd_tb.fail($sformatf("%s: %0d groups and %0d words arrived after the flush",
                                   what, oeiras_svd_tb.servo.group_count - groups, oeiras_svd_tb.servo.word_in_group));
    if (oeiras_svd_tb.servo.partial_groups != partial + 1)
      oeiras_svd_tb.fail($sformatf("%s: the reset cut %0d groups, expected 1", what, oeiras_svd_tb.servo.partial_groups - partial));
    oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, 260, 2, 12, 3);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups, first + 2, ZONE_A, GRAY, 1'b0, 24, 12, FRAME_CYCLES, 0, 0, what);
    groups++;

    // With the FIFO full, a group completed during the reset is dropped and
    // counted, and its gaps do not reach the next group.
    what = "reset_svc with the FIFO full";
    oeiras_svd_tb.servo.set_take(1'b0);
    oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, -1);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.frame_wedge(ZONE_C, GRAY, FRAME_CYCLES, -1);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.set_svc_reset(1'b0);
    #50.0;
    oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, 241, 1, 20, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.set_take(1'b1);
    oeiras_svd_tb.set_svc_reset(1'b1);
    oeiras_svd_tb.servo.expect_quiet(groups, 300.0, what);
    oeiras_svd_tb.channel.frame_wedge(ZONE_C, GRAY, FRAME_CYCLES, 245, 5, 7, 8);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups, first + 6, ZONE_C, GRAY, 1'b0, 35, 7, FRAME_CYCLES, 1, 0, what);
    groups++;

    // A group committed soon after the reset ends is offered at once.
    what = "reset_svc first group after the reset";
    oeiras_svd_tb.set_svc_reset(1'b0);
    fork
      oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, 241, 1, 30, 2);
      begin
        wait_ch_cycles(80 + FRAME_CYCLES + 30);
        oeiras_svd_tb.set_svc_reset(1'b1);
        release_ns = $realtime;
      end
    join
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups, first + 7, ZONE_A, GRAY, 1'b0, 30, 30, FRAME_CYCLES, 0, 0, what);
    latency_ns = oeiras_svd_tb.servo.group_start_ns[groups] - oeiras_svd_tb.channel.gate_fall_ns;
    $display("%s: reset ended %0.1f ns after G, first word %0.1f ns after G", what,
             release_ns - oeiras_svd_tb.channel.gate_fall_ns, latency_ns);
    if (latency_ns < 72.0 * oeiras_svd_tb.period_ns || latency_ns > 72.0 * oeiras_svd_tb.period_ns + 40.0)
      oeiras_svd_tb.fail($sformatf("%s: first word %0.1f ns after the gate fell, expected within 40 ns of the commit at G+72",
                                   what, latency_ns));
    oeiras_svd_tb.servo.expect_quiet(groups + 1, 300.0, what);

    // One cycle of reset after three words of a group, with a second group
    // waiting behind it. Both are flushed. The next group is committed about
    // 45 clk_ch cycles after the reset and is taken at once.
    what = "reset_svc one-cycle reset";
    next_wedge_number(first);
    groups = oeiras_svd_tb.servo.group_count;
    words = oeiras_svd_tb.servo.words_taken;
    partial = oeiras_svd_tb.servo.partial_groups;
    oeiras_svd_tb.servo.set_take(1'b0);
    oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, 250, 1, 8, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.frame_wedge(ZONE_C, GRAY, FRAME_CYCLES, -1);
    oeiras_svd_tb.channel.idle(200);
    fork
      oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, 245, 3, 2, 6);
      begin
        wait_ch_cycles(80 + FRAME_CYCLES + 10);
        oeiras_svd_tb.servo.set_take(1'b1);
        wait_words(words + 3, what);
        one_cycle_svc_reset();
        release_ns = $realtime;
      end
    join
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    if (oeiras_svd_tb.servo.partial_groups != partial + 1)
      oeiras_svd_tb.fail($sformatf("%s: the reset cut %0d groups, expected 1", what, oeiras_svd_tb.servo.partial_groups - partial));
    oeiras_svd_tb.servo.check_frame_group(groups, first + 2, ZONE_A, GRAY, 1'b0, 6, 2, FRAME_CYCLES, 0, 0, what);
    latency_ns = oeiras_svd_tb.servo.group_start_ns[groups] - oeiras_svd_tb.channel.gate_fall_ns;
    $display("%s: reset ended %0.1f ns after G, first word %0.1f ns after G", what,
             release_ns - oeiras_svd_tb.channel.gate_fall_ns, latency_ns);
    if (latency_ns < 72.0 * oeiras_svd_tb.period_ns || latency_ns > 72.0 * oeiras_svd_tb.period_ns + 40.0)
      oeiras_svd_tb.fail($sformatf("%s: first word %0.1f ns after the gate fell, expected within 40 ns of the commit at G+72",
                                   what, latency_ns));
    oeiras_svd_tb.servo.expect_quiet(groups + 1, 300.0, what);

  endtask

  // RESET OF CLK_RING
  task automatic reset_ring();
    logic [7:0]  status;
    logic [63:0] data;
    logic [63:0] value;
    logic [63:0] written;
    int          waited;
    int          dropped;
    int          groups;
    int          first;
    string       what;

    setup();

    // A partial request frame has no effect, and a request in the first
    // cycle after the reset is served.
    what = "reset_ring request frame";
    oeiras_svd_tb.ring.send_frame({1'b1, 1'b0, NCO_STEP}, 64'h0_FF00, 5, 1'b0);
    oeiras_svd_tb.set_ring_reset(1'b0);
    repeat (3) @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    oeiras_svd_tb.set_ring_reset(1'b1);
    oeiras_svd_tb.ring.send_request(1'b0, NCO_STEP, 64'd0, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != OK || data !== 64'h1_0000)
      oeiras_svd_tb.fail($sformatf("%s: first request after the reset gave %02h and %016h, expected 00 and 0000000000010000",
                                   what, status, data));

    // The rest of a response frame cut by the reset is dropped.
    what = "reset_ring response frame";
    dropped = oeiras_svd_tb.ring.dropped_frames;
    oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b0);
    waited = 0;
    while (!(oeiras_svd_tb.ring.receiving && oeiras_svd_tb.ring.received_bytes >= 3) && waited < 100) begin
      @(posedge oeiras_svd_tb.clk_ring);
      #3.0;
      waited++;
    end
    if (waited == 100)
      oeiras_svd_tb.fail($sformatf("%s: no response frame to cut", what));
    oeiras_svd_tb.set_ring_reset(1'b0);
    repeat (3) @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    oeiras_svd_tb.ring.forget_requests();
    oeiras_svd_tb.set_ring_reset(1'b1);
    if (oeiras_svd_tb.ring.dropped_frames != dropped + 1)
      oeiras_svd_tb.fail($sformatf("%s: the reset did not cut the frame", what));
    oeiras_svd_tb.ring.send_request(1'b0, CONTROL, 64'd0, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != OK || data !== DIRECTED_CONTROL)
      oeiras_svd_tb.fail($sformatf("%s: first request after the reset gave %02h and %016h, expected 00 and %016h",
                                   what, status, data, DIRECTED_CONTROL));

    // A forwarded write runs once, and its response is dropped.
    what = "reset_ring forwarded request";
    written = UNITY_GAINS | 64'h15;
    oeiras_svd_tb.ring.write_register(MEM_ADDR, {52'd0, 3'b010, ZONE_B[8], ZONE_B[7:0]});
    oeiras_svd_tb.ring.send_request(1'b1, MEM_WRITE, written, 1'b0);
    @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    oeiras_svd_tb.set_ring_reset(1'b0);
    repeat (5) @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    oeiras_svd_tb.ring.forget_requests();
    oeiras_svd_tb.set_ring_reset(1'b1);
    oeiras_svd_tb.ring.send_request(1'b0, MEM_ADDR, 64'd0, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != OK)
      oeiras_svd_tb.fail($sformatf("%s: first request after the reset gave status %02h", what, status));
    oeiras_svd_tb.ring.read_offsets_gains(ZONE_B, value);
    if (data[11:0] == {3'b010, ZONE_B[8], ZONE_B[7:0] + 8'd1}) begin
      $display("%s: the write ran before the reset", what);
      if (value !== written)
        oeiras_svd_tb.fail($sformatf("%s: the address stepped but zone %0d holds %016h, expected %016h", what, ZONE_B, value, written));
    end else if (data[11:0] == {3'b010, ZONE_B[8], ZONE_B[7:0]}) begin
      $display("%s: the write was not forwarded", what);
      if (value !== UNITY_GAINS)
        oeiras_svd_tb.fail($sformatf("%s: the address did not step but zone %0d holds %016h", what, ZONE_B, value));
    end else begin
      oeiras_svd_tb.fail($sformatf("%s: MEM_ADDR reads %016h after one write", what, data));
    end
    oeiras_svd_tb.ring.read_offsets_gains(ZONE_B + 9'd1, value);
    if (value !== UNITY_GAINS)
      oeiras_svd_tb.fail($sformatf("%s: zone %0d holds %016h, so the write ran twice", what, ZONE_B + 1, value));

    // A pending overrun is cleared by the reset.
    what = "reset_ring overrun";
    oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b0);
    waited = 0;
    while (!(oeiras_svd_tb.ring.receiving && oeiras_svd_tb.ring.received_bytes >= 2) && waited < 100) begin
      @(posedge oeiras_svd_tb.clk_ring);
      #3.0;
      waited++;
    end
    oeiras_svd_tb.ring.send_frame({2'b00, CONTROL}, 64'd0, 1, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != OK)
      oeiras_svd_tb.fail($sformatf("%s: response status %02h, expected 00", what, status));
    repeat (4) @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    oeiras_svd_tb.set_ring_reset(1'b0);
    repeat (5) @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    oeiras_svd_tb.set_ring_reset(1'b1);
    oeiras_svd_tb.ring.send_request(1'b0, CONTROL, 64'd0, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != OK)
      oeiras_svd_tb.fail($sformatf("%s: status %02h after the reset, expected 00 with the overrun bit cleared", what, status));
    #300;
    if (oeiras_svd_tb.ring.pending_responses() != 0)
      oeiras_svd_tb.fail($sformatf("%s: a response arrived with no request", what));

    // A ring reset in a dropout leaves the wedge and its gap counts alone. A
    // request sent in the first clk_ring cycle after the reset, while the
    // wedge still runs, is answered, and the first wedge after the reset
    // counts only its own gaps.
    what = "reset_ring in a dropout";
    next_wedge_number(first);
    groups = oeiras_svd_tb.servo.group_count;
    fork
      oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, 242, 4, 9, 6);
      begin
        wait_ch_cycles(80 + 250);
        oeiras_svd_tb.set_ring_reset(1'b0);
        repeat (2) @(posedge oeiras_svd_tb.clk_ring);
        #2.5;
        oeiras_svd_tb.set_ring_reset(1'b1);
        oeiras_svd_tb.ring.send_request(1'b0, STATUS, 64'd0, 1'b1);
        oeiras_svd_tb.ring.wait_response(status, data);
        if (status != OK || data[15:0] != 16'(first + 1))
          oeiras_svd_tb.fail($sformatf("%s: first request after the reset gave %02h and STATUS %016h, expected 00 and %0d wedges",
                                       what, status, data, first + 1));
      end
    join
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups, first, ZONE_A, GRAY, 1'b0, 36, 9, FRAME_CYCLES, 0, 0, what);
    what = "reset_ring first wedge after the reset";
    oeiras_svd_tb.channel.frame_wedge(ZONE_C, GRAY, FRAME_CYCLES, 271, 1, 15, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 2, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups + 1, first + 1, ZONE_C, GRAY, 1'b0, 15, 15, FRAME_CYCLES, 0, 0, what);
    oeiras_svd_tb.servo.expect_quiet(groups + 2, 300.0, what);

    // One cycle of reset in a request frame and in a response frame, each
    // followed by a request at the first clk_ring edge after the reset.
    what = "reset_ring one-cycle reset in a request frame";
    oeiras_svd_tb.ring.send_frame({1'b1, 1'b0, NCO_STEP}, 64'h0_FF00, 5, 1'b0);
    one_cycle_ring_reset();
    oeiras_svd_tb.ring.send_request(1'b0, NCO_STEP, 64'd0, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != OK || data !== 64'h1_0000)
      oeiras_svd_tb.fail($sformatf("%s: first request after the reset gave %02h and %016h, expected 00 and 0000000000010000",
                                   what, status, data));

    what = "reset_ring one-cycle reset in a response frame";
    dropped = oeiras_svd_tb.ring.dropped_frames;
    oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b0);
    waited = 0;
    while (!(oeiras_svd_tb.ring.receiving && oeiras_svd_tb.ring.received_bytes >= 3) && waited < 100) begin
      @(posedge oeiras_svd_tb.clk_ring);
      #3.0;
      waited++;
    end
    if (waited == 100)
      oeiras_svd_tb.fail($sformatf("%s: no response frame to cut", what));
    one_cycle_ring_reset();
    oeiras_svd_tb.ring.forget_requests();
    oeiras_svd_tb.ring.send_request(1'b0, CONTROL, 64'd0, 1'b1);
    if (oeiras_svd_tb.ring.dropped_frames != dropped + 1)
      oeiras_svd_tb.fail($sformatf("%s: the reset did not cut the frame", what));
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != OK || data !== DIRECTED_CONTROL)
      oeiras_svd_tb.fail($sformatf("%s: first request after the reset gave %02h and %016h, expected 00 and %016h",
                                   what, status, data, DIRECTED_CONTROL));
    #300;
    if (oeiras_svd_tb.ring.pending_responses() != 0)
      oeiras_svd_tb.fail($sformatf("%s: a response arrived with no request", what));

    // A ring reset inside a held clk_ch reset returns both handshake toggles
    // to their start. Requests sent after the ring reset, while clk_ch is
    // still held, see the reset flag and must be answered NOT_READY.
    what = "reset_ring inside a clk_ch reset";
    oeiras_svd_tb.set_ch_reset(1'b0);
    repeat (3) @(posedge oeiras_svd_tb.clk_ring);
    #1.0;
    oeiras_svd_tb.set_ring_reset(1'b0);
    repeat (4) @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    oeiras_svd_tb.set_ring_reset(1'b1);
    repeat (4) @(posedge oeiras_svd_tb.clk_ring);
    #2.5;
    for (int trial = 0; trial < 2; trial++) begin
      oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b1);
      oeiras_svd_tb.ring.wait_response(status, data);
      if (status != NOT_READY)
        oeiras_svd_tb.fail($sformatf("%s: request %0d gave status %02h, expected NOT_READY", what, trial, status));
      @(posedge oeiras_svd_tb.clk_ring);
      #2.5;
    end
    oeiras_svd_tb.set_ch_reset(1'b1);
    expect_reset_registers(what);
    #300;
    if (oeiras_svd_tb.ring.pending_responses() != 0)
      oeiras_svd_tb.fail($sformatf("%s: a response arrived with no request", what));
  endtask

endmodule
