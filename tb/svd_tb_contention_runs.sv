// Directed runs for requests that meet, register behaviour and a short smoke run.
`timescale 1ns/1ps
module svd_tb_contention_runs;

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] NCO_STEP = 6'h02;
  localparam logic [5:0] FIELDS = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;
  localparam logic [5:0] MEM_ADDR = 6'h05;
  localparam logic [5:0] MEM_DATA_HI = 6'h06;
  localparam logic [5:0] MEM_WRITE = 6'h07;
  localparam logic [5:0] MEM_READ = 6'h08;

  localparam logic [63:0] DIRECTED_CONTROL = 64'h0002_0041;
  localparam logic [63:0] ADAPTING_CONTROL = 64'h0002_0045;
  localparam logic [63:0] TWO_READER_CONTROL = 64'h0002_0043;
  localparam logic [63:0] FIELDS_RESET = 64'h0100_A5F0_030F_2040;
  localparam logic [63:0] UNITY_GAINS = {13'd0, 12'h400, 5'd0, 12'h400, 5'd0, 12'h400, 5'd0};

  localparam logic [8:0] ZONE_A = 9'd37;
  localparam logic [8:0] ZONE_B = 9'd300;
  localparam logic [8:0] ZONE_C = 9'd301;
  localparam logic [8:0] ZONE_D = 9'd120;
  localparam logic [8:0] ZONE_E = 9'd450;
  localparam logic [8:0] ZONE_F = 9'd5;
  localparam logic [8:0] ZONE_G = 9'd400;
  localparam logic [8:0] ZONE_H = 9'd200;
  localparam logic [63:0] OTHER_OG_WORD = 64'h0001_2345_6789_ABCD;
  localparam logic [15:0] GRAY = 16'h3A55;
  localparam logic [15:0] OTHER_GRAY = 16'h1B2B;
  localparam logic [63:0] FULL_OFFSETS = {13'd0, 12'd0, 5'd31, 12'd0, 5'd31, 12'd0, 5'd31};
  localparam logic [63:0] FINE_ADAPTING_CONTROL = 64'h0002_0005;
  localparam logic [3:0] MEMORY_SELECTS [9] = '{4'd0, 4'd1, 4'd2, 4'd4, 4'd5, 4'd8, 4'd9, 4'd10, 4'd11};
  localparam logic [5:0] BIT_NEIGHBOURS [5] = '{CONTROL, NCO_STEP, FIELDS, MEM_ADDR, MEM_DATA_HI};
  localparam int FRAME_CYCLES = 300;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] BUSY = 8'd1;
  localparam logic [7:0] BAD_ADDRESS = 8'd4;
  localparam logic [7:0] OVERRUN = 8'h80;

  // SET-UP
  task automatic setup();
    oeiras_svd_tb.player.play("base", 1'b0);
    oeiras_svd_tb.extend_deadline(400000.0);
    oeiras_svd_tb.ring.load_directed_coefficients();
    oeiras_svd_tb.ring.restore_directed_registers(DIRECTED_CONTROL);
    oeiras_svd_tb.ring.prepare_zone(ZONE_A);
    oeiras_svd_tb.ring.prepare_zone(ZONE_B);
    oeiras_svd_tb.ring.prepare_zone(ZONE_C);
    oeiras_svd_tb.ring.prepare_zone(ZONE_D);
    oeiras_svd_tb.ring.prepare_zone(ZONE_E);
    oeiras_svd_tb.ring.prepare_zone(ZONE_F);
  endtask

  task automatic next_wedge_number(output int number);
    logic [63:0] status;
    oeiras_svd_tb.ring.read_register(STATUS, status);
    number = status[15:0];
  endtask

  task automatic wait_ch_cycles(input int count);
    repeat (count) @(posedge oeiras_svd_tb.clk_ch);
  endtask

  function automatic logic [63:0] window(input logic [3:0] select, input logic [7:0] address);
    return {52'd0, select, address};
  endfunction

  function automatic logic [3:0] seed_low_select(input logic [8:0] zone);
    return {2'b10, zone[8], 1'b0};
  endfunction

  // Keeps the gate high until the port register will see it fall ahead_ns
  // before target_ns, then drops it.
  task automatic end_wedge_before(input real target_ns, input real ahead_ns);
    real period;
    period = oeiras_svd_tb.period_ns;
    while ($realtime + 1.75 * period < target_ns - ahead_ns)
      oeiras_svd_tb.channel.gate_high(1, 20);
    oeiras_svd_tb.channel.idle(1);
  endtask

  task automatic start_wedge_before(input logic [8:0] zone, input real target_ns, input real ahead_ns);
    real period;
    period = oeiras_svd_tb.period_ns;
    while ($realtime + 1.75 * period < target_ns - ahead_ns)
      oeiras_svd_tb.channel.idle(1);
    oeiras_svd_tb.channel.start_pulse(zone, 20);
  endtask

  // REGISTER ADDRESSES
  task automatic bad_addresses();
    string what;
    logic [63:0] value;
    what = "contention bad address";
    oeiras_svd_tb.ring.expect_status(1'b0, 6'h09, 64'd0, BAD_ADDRESS, what);
    oeiras_svd_tb.ring.expect_status(1'b0, 6'h20, 64'd0, BAD_ADDRESS, what);
    oeiras_svd_tb.ring.expect_status(1'b0, 6'h3F, 64'd0, BAD_ADDRESS, what);
    oeiras_svd_tb.ring.expect_status(1'b1, 6'h2A, 64'h1234, BAD_ADDRESS, what);
    oeiras_svd_tb.ring.expect_status(1'b0, MEM_WRITE, 64'd0, BAD_ADDRESS, what);
    oeiras_svd_tb.ring.expect_status(1'b1, ID, 64'h0, BAD_ADDRESS, what);
    oeiras_svd_tb.ring.expect_status(1'b1, STATUS, 64'hFFFF, BAD_ADDRESS, what);
    oeiras_svd_tb.ring.expect_status(1'b1, MEM_READ, 64'h55, BAD_ADDRESS, what);
    oeiras_svd_tb.ring.expect_register(ID, {56'h5356_0001_0000_00, 8'(oeiras_svd_tb.ring.taps)}, what);

    // An address one bit above a register is no register, for reads and
    // writes, and leaves the register alone.
    for (int register_index = 0; register_index < 5; register_index++) begin
      logic [5:0]  address;
      logic [63:0] held_value;
      address = BIT_NEIGHBOURS[register_index];
      oeiras_svd_tb.ring.read_register(address, held_value);
      for (int bit_index = 3; bit_index < 6; bit_index++) begin
        oeiras_svd_tb.ring.expect_status(1'b1, address | (6'd1 << bit_index), ~held_value, BAD_ADDRESS, what);
        oeiras_svd_tb.ring.expect_status(1'b0, address | (6'd1 << bit_index), 64'd0, BAD_ADDRESS, what);
      end
      oeiras_svd_tb.ring.expect_register(address, held_value, what);
    end

    // Selects with no memory refuse both window accesses and keep the address.
    oeiras_svd_tb.ring.write_register(MEM_DATA_HI, 64'hA5A5_0000_1111_2222);
    for (int select = 3; select < 16; select++) begin
      if (select == 3 || select == 6 || select == 7 || select >= 12) begin
        oeiras_svd_tb.ring.write_register(MEM_ADDR, window(select[3:0], 8'h12));
        oeiras_svd_tb.ring.expect_status(1'b0, MEM_READ, 64'd0, BAD_ADDRESS, what);
        oeiras_svd_tb.ring.expect_status(1'b1, MEM_WRITE, 64'h77, BAD_ADDRESS, what);
        oeiras_svd_tb.ring.expect_register(MEM_ADDR, window(select[3:0], 8'h12), what);
      end
    end
    oeiras_svd_tb.ring.expect_register(MEM_DATA_HI, 64'hA5A5_0000_1111_2222, what);
  endtask

  // OVERRUN
  task automatic overruns();
    logic [7:0]  status;
    logic [63:0] data;
    int          waited;
    string       what;

    // A frame right behind a request is discarded, and the response carries
    // the overrun bit.
    what = "contention frame while a request is outstanding";
    oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b0);
    oeiras_svd_tb.ring.send_frame({2'b00, CONTROL}, 64'd0, 1, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != (OVERRUN | OK) || data[63:8] != 56'h5356_0001_0000_00)
      oeiras_svd_tb.fail($sformatf("%s: response %02h with %016h, expected 80 with the ID", what, status, data));
    #300;
    if (oeiras_svd_tb.ring.pending_responses() != 0)
      oeiras_svd_tb.fail($sformatf("%s: the discarded frame got a response", what));
    oeiras_svd_tb.ring.request(1'b0, CONTROL, 64'd0, status, data);
    if (status != OK || data !== DIRECTED_CONTROL)
      oeiras_svd_tb.fail($sformatf("%s: next response %02h with %016h, expected 00 and the control value", what, status, data));

    // A write frame that ends during the response is discarded with no
    // effect. The overrun shows in this response or the next, as the race falls.
    what = "contention frame during a response";
    oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b0);
    oeiras_svd_tb.ring.send_frame({2'b10, CONTROL}, 64'h0002_0001, 9, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status[6:0] != OK || data[63:8] != 56'h5356_0001_0000_00)
      oeiras_svd_tb.fail($sformatf("%s: response %02h with %016h, expected the ID", what, status, data));
    begin
      logic first_overrun;
      first_overrun = status[7];
      #200;
      oeiras_svd_tb.ring.request(1'b0, CONTROL, 64'd0, status, data);
      if (status[6:0] != OK || data !== DIRECTED_CONTROL)
        oeiras_svd_tb.fail($sformatf("%s: control reads %016h with status %02h, so the discarded write acted", what, data, status));
      if (first_overrun == status[7])
        oeiras_svd_tb.fail($sformatf("%s: overrun bit shown %0s", what, first_overrun ? "twice" : "in neither response"));
    end

    // A frame that ends during the response bytes sets the overrun bit in the next one.
    what = "contention frame during response bytes";
    oeiras_svd_tb.ring.send_request(1'b0, ID, 64'd0, 1'b0);
    waited = 0;
    while (!(oeiras_svd_tb.ring.receiving && oeiras_svd_tb.ring.received_bytes >= 2) && waited < 100) begin
      @(posedge oeiras_svd_tb.clk_ring);
      #3.0;
      waited++;
    end
    oeiras_svd_tb.ring.send_frame({2'b00, STATUS}, 64'd0, 1, 1'b1);
    oeiras_svd_tb.ring.wait_response(status, data);
    if (status != OK)
      oeiras_svd_tb.fail($sformatf("%s: response %02h, expected 00", what, status));
    oeiras_svd_tb.ring.request(1'b0, CONTROL, 64'd0, status, data);
    if (status != (OVERRUN | OK))
      oeiras_svd_tb.fail($sformatf("%s: next response %02h, expected 80", what, status));
    oeiras_svd_tb.ring.request(1'b0, CONTROL, 64'd0, status, data);
    if (status != OK)
      oeiras_svd_tb.fail($sformatf("%s: third response %02h, expected 00", what, status));
  endtask

  function automatic int tap_distance(input logic [255:0] left, input logic [255:0] right, input int field);
    logic signed [11:0] left_tap;
    logic signed [11:0] right_tap;
    int difference;
    left_tap = left[12 * field +: 12];
    right_tap = right[12 * field +: 12];
    difference = int'(left_tap) - int'(right_tap);
    return (difference < 0) ? -difference : difference;
  endfunction

  // ZONE SRAM MEETINGS
  // The time from a request's last byte at the port to its execution on
  // clk_ch belongs to the design, so it is measured first. A host write to
  // the seed entry of the zone in use cancels the write-back only up to G+12,
  // so sweeping the gate's fall against the frame finds the offset at which
  // the write executes in G+12. Reads are then placed from that offset.
  localparam int SWEEP_STEPS = 31;

  task automatic meeting_trial(input bit write, input logic [3:0] select, input logic [7:0] address,
                               input logic [63:0] data, input real offset_ns, input bit align_start,
                               output logic [7:0] status, output logic [63:0] read_data,
                               input logic [8:0] wedge_zone = ZONE_E);
    real edge_ns;
    oeiras_svd_tb.ring.write_register(MEM_ADDR, window(select, address));
    if (!align_start) begin
      oeiras_svd_tb.channel.start_pulse(wedge_zone, 20);
      oeiras_svd_tb.channel.gate_high(150, 20);
    end
    @(posedge oeiras_svd_tb.clk_ring);
    edge_ns = $realtime;
    fork
      begin
        #(write ? 2.5 : 82.5);
        oeiras_svd_tb.ring.send_request(write, write ? MEM_WRITE : MEM_READ, data, 1'b1);
        oeiras_svd_tb.ring.wait_response(status, read_data);
      end
      begin
        if (align_start) begin
          start_wedge_before(wedge_zone, edge_ns + 90.0 + offset_ns, 0.0);
          oeiras_svd_tb.channel.gate_high(150, 20);
          oeiras_svd_tb.channel.idle(1);
        end else begin
          end_wedge_before(edge_ns + 90.0 + offset_ns, 0.0);
        end
      end
    join
    oeiras_svd_tb.channel.idle(200);
  endtask

  task automatic meetings(input int number, inout int groups);
    logic [255:0] seed;
    logic [255:0] loaded;
    logic [7:0]   status;
    logic [63:0]  data;
    logic [63:0]  written;
    bit           cancelled [SWEEP_STEPS];
    int           transition;
    real          offset_ns;
    string        what;

    what = "contention write-back meeting a seed write";
    transition = -1;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      oeiras_svd_tb.ring.write_seed(ZONE_E, oeiras_svd_tb.ring.unit_seed());
      written = 64'h0000_0000_0000_0100 + 64'(step);
      meeting_trial(1'b1, seed_low_select(ZONE_E), ZONE_E[7:0], written, 2.0 * step, 1'b0, status, data);
      oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
      oeiras_svd_tb.servo.check_header(groups, number, ZONE_E, 0, 0, what);
      cancelled[step] = oeiras_svd_tb.servo.flag(groups, 53);
      groups++;
      number++;
      oeiras_svd_tb.ring.read_seed(ZONE_E, seed);
      if (status != OK || seed[63:0] !== written)
        oeiras_svd_tb.fail($sformatf("%s: gate fell %0d ns after the frame, status %02h, seed word %016h, expected 00 and %016h",
                                     what, 2 * step, status, seed[63:0], written));
      // The step that lands on G+12 itself meets the write-back in its own
      // cycle, which the specification leaves open, so only later ones are held.
      if (transition >= 0 && cancelled[step] && seed[255:64] !== oeiras_svd_tb.ring.unit_seed() >> 64)
        oeiras_svd_tb.fail($sformatf("%s: write-back cancelled %0d ns after the frame but the upper seed bits changed",
                                     what, 2 * step));
      if (transition < 0 && cancelled[step])
        transition = step;
      if (transition >= 0 && !cancelled[step])
        oeiras_svd_tb.fail($sformatf("%s: cancelled at %0d ns but not at %0d ns", what, 2 * transition, 2 * step));
    end
    if (transition <= 0) begin
      oeiras_svd_tb.fail($sformatf("%s: no offset up to %0d ns separates cancelled from written back", what, 2 * (SWEEP_STEPS - 1)));
      return;
    end
    $display("%s: a write executes by G+12 from %0d ns of gate fall after the frame", what, 2 * transition);

    // Reads that execute between G+1 and G+11 wait for the write-back.
    what = "contention read meeting a write-back";
    for (int extra = 3; extra <= 9; extra += 3) begin
      offset_ns = 2.0 * transition + extra;
      oeiras_svd_tb.ring.write_seed(ZONE_E, oeiras_svd_tb.ring.unit_seed());
      meeting_trial(1'b0, seed_low_select(ZONE_E), ZONE_E[7:0], 64'd0, offset_ns, 1'b0, status, data);
      oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
      oeiras_svd_tb.servo.check_header(groups, number, ZONE_E, 0, 0, what);
      groups++;
      number++;
      oeiras_svd_tb.ring.read_seed(ZONE_E, seed);
      if (seed[63:0] === 64'h100)
        oeiras_svd_tb.fail($sformatf("%s: zone %0d kept its seed, so the read has nothing to tell", what, ZONE_E));
      if (status != OK || data !== seed[63:0])
        oeiras_svd_tb.fail($sformatf("%s: read about G+%0.0f gave %02h and %016h, the written-back word is %016h",
                                     what, 12.0 - extra, status, data, seed[63:0]));
    end

    // Reads that execute about the seed read of a wedge start wait for it.
    what = "contention read meeting a seed read";
    for (int extra = 9; extra <= 15; extra += 2) begin
      offset_ns = 2.0 * transition + extra;
      meeting_trial(1'b0, {3'b010, ZONE_D[8]}, ZONE_D[7:0], 64'd0, offset_ns, 1'b1, status, data);
      oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
      oeiras_svd_tb.servo.check_header(groups, number, ZONE_E, 0, 0, what);
      if (oeiras_svd_tb.servo.flag(groups, 52) !== 1'b0)
        oeiras_svd_tb.fail($sformatf("%s: header %016h flags seeds_late", what, oeiras_svd_tb.servo.word(groups, 0)));
      groups++;
      number++;
      if (status != OK || data !== UNITY_GAINS)
        oeiras_svd_tb.fail($sformatf("%s: read about S+%0.0f gave %02h and %016h, expected 00 and %016h",
                                     what, 12.0 - extra, status, data, UNITY_GAINS));
    end

    // The same on the SRAMs of the wedge's own bank, in steps of one clk_ch
    // cycle, reading an og word that differs from the wedge zone's.
    what = "contention read meeting a seed read in its bank";
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_G, OTHER_OG_WORD);
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_H, OTHER_OG_WORD);
    for (int bank = 0; bank < 2; bank++) begin
      logic [8:0] wedge_zone;
      logic [8:0] read_zone;
      wedge_zone = (bank == 0) ? ZONE_A : ZONE_E;
      read_zone = (bank == 0) ? ZONE_H : ZONE_G;
      for (int extra = 8; extra <= 16; extra++) begin
        offset_ns = 2.0 * transition + extra;
        meeting_trial(1'b0, {3'b010, read_zone[8]}, read_zone[7:0], 64'd0, offset_ns, 1'b1, status, data, wedge_zone);
        oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
        oeiras_svd_tb.servo.check_header(groups, number, wedge_zone, 0, 0, what);
        if (oeiras_svd_tb.servo.flag(groups, 52) !== 1'b0)
          oeiras_svd_tb.fail($sformatf("%s: header %016h flags seeds_late", what, oeiras_svd_tb.servo.word(groups, 0)));
        groups++;
        number++;
        if (status != OK || data !== OTHER_OG_WORD)
          oeiras_svd_tb.fail($sformatf("%s: read of zone %0d about S+%0.0f gave %02h and %016h, expected 00 and %016h",
                                       what, read_zone, 12.0 - extra, status, data, OTHER_OG_WORD));
      end
    end

    next_zone_meeting(transition, number, groups);
  endtask

  // A host write to the seed entry of the next wedge's zone is in use from
  // that wedge's start, so it does not wait for a pending write-back, but it
  // yields to the write-back of the wedge before when that is due in the
  // next cycle. The gate's fall is swept in steps of one clk_ch cycle across
  // the offset at which the write would meet that write-back. The first
  // trial has no host write and gives the written-back taps of zone E.
  task automatic next_zone_meeting(input int transition, inout int number, inout int groups);
    logic [255:0] reference;
    logic [255:0] seed;
    logic [7:0]   status;
    logic [63:0]  data;
    logic [63:0]  written;
    real          edge_ns;
    string        what;
    what = "contention write-back meeting a seed write for the next wedge";
    // The taps of zone E start each trial from samples of the same level.
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_G, UNITY_GAINS);
    for (int step = -1; step <= 8; step++) begin
      oeiras_svd_tb.ring.write_seed(ZONE_E, oeiras_svd_tb.ring.unit_seed());
      oeiras_svd_tb.ring.write_seed(ZONE_G, oeiras_svd_tb.ring.unit_seed());
      written = 64'h0000_0000_0000_0200 + 64'(step + 1);
      oeiras_svd_tb.ring.write_register(MEM_ADDR, window(seed_low_select(ZONE_G), ZONE_G[7:0]));
      oeiras_svd_tb.channel.start_pulse(ZONE_E, 20);
      oeiras_svd_tb.channel.gate_high(150, 20);
      @(posedge oeiras_svd_tb.clk_ring);
      edge_ns = $realtime;
      fork
        begin
          #2.5;
          if (step >= 0) begin
            oeiras_svd_tb.ring.send_request(1'b1, MEM_WRITE, written, 1'b1);
            oeiras_svd_tb.ring.wait_response(status, data);
          end
        end
        begin
          end_wedge_before(edge_ns + 90.0 + 2.0 * transition + step - 4.0, 0.0);
          oeiras_svd_tb.channel.start_pulse(ZONE_G, 20);
          oeiras_svd_tb.channel.gate_high(100, 20);
          oeiras_svd_tb.channel.idle(1);
        end
      join
      oeiras_svd_tb.channel.idle(200);
      oeiras_svd_tb.servo.wait_groups(groups + 2, 1000.0, what);
      oeiras_svd_tb.servo.check_header(groups, number, ZONE_E, 0, 0, what);
      oeiras_svd_tb.servo.check_header(groups + 1, number + 1, ZONE_G, 0, 0, what);
      if (oeiras_svd_tb.servo.flag(groups, 53) !== 1'b0 || oeiras_svd_tb.servo.flag(groups + 1, 53) !== (step >= 0))
        oeiras_svd_tb.fail($sformatf("%s: headers %016h and %016h, expected writeback_cancelled only on the second%0s",
                                     what, oeiras_svd_tb.servo.word(groups, 0), oeiras_svd_tb.servo.word(groups + 1, 0),
                                     (step >= 0) ? "" : ", and here on neither"));
      oeiras_svd_tb.ring.read_seed(ZONE_E, seed);
      if (step < 0) begin
        reference = seed;
        if (seed === oeiras_svd_tb.ring.unit_seed())
          oeiras_svd_tb.fail($sformatf("%s: zone %0d kept its seed, so the trials have nothing to tell", what, ZONE_E));
      end else begin
        if (seed !== reference)
          oeiras_svd_tb.fail($sformatf("%s: gate fell %0d ns off the meeting, zone %0d holds %064h, expected the written-back %064h",
                                       what, step - 4, ZONE_E, seed, reference));
        oeiras_svd_tb.ring.read_seed(ZONE_G, seed);
        if (status != OK || seed[63:0] !== written)
          oeiras_svd_tb.fail($sformatf("%s: gate fell %0d ns off the meeting, status %02h, zone %0d seed word %016h, expected 00 and %016h",
                                       what, step - 4, status, ZONE_G, seed[63:0], written));
      end
      number += 2;
      groups += 2;
    end
  endtask

  // CONTENTION
  task automatic contention();
    logic [127:0] word;
    logic [127:0] original;
    logic [255:0] seed;
    logic [255:0] loaded;
    logic [63:0]  value;
    logic [7:0]   status;
    logic [63:0]  data;
    int           groups;
    int           first;
    real          edge_ns;
    string        what;

    setup();
    bad_addresses();
    overruns();
    next_wedge_number(first);
    groups = oeiras_svd_tb.servo.group_count;

    // A coefficient SRAM access during a wedge is refused BUSY and keeps the address.
    what = "contention coefficient access in a wedge";
    oeiras_svd_tb.ring.read_memory(4'd1, 8'd5, original);
    oeiras_svd_tb.ring.write_register(MEM_ADDR, window(4'd1, 8'd5));
    fork
      oeiras_svd_tb.channel.plain_wedge(ZONE_A, 1200, 20);
      begin
        wait_ch_cycles(30);
        oeiras_svd_tb.ring.expect_status(1'b1, MEM_WRITE, ~original[63:0], BUSY, what);
        oeiras_svd_tb.ring.expect_status(1'b0, MEM_READ, 64'd0, BUSY, what);
        oeiras_svd_tb.ring.expect_register(MEM_ADDR, window(4'd1, 8'd5), what);
        oeiras_svd_tb.ring.read_register(STATUS, value);
        if (value[16] !== 1'b1)
          oeiras_svd_tb.fail($sformatf("%s: STATUS %016h does not show the wedge active", what, value));
      end
    join
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.ring.read_memory(4'd1, 8'd5, word);
    if (word[63:0] !== original[63:0])
      oeiras_svd_tb.fail($sformatf("%s: word 5 of reader 1 holds %016h, expected %016h", what, word[63:0], original[63:0]));
    oeiras_svd_tb.ring.expect_register(MEM_ADDR, window(4'd1, 8'd6), what);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, first, ZONE_A, 0, 0, what);
    groups++;

    // A host write to the seed entry of the zone in use cancels the write-back.
    what = "contention seed write in use";
    oeiras_svd_tb.ring.write_register(CONTROL, ADAPTING_CONTROL);
    oeiras_svd_tb.ring.write_register(MEM_ADDR, window(seed_low_select(ZONE_B), ZONE_B[7:0]));
    oeiras_svd_tb.ring.write_register(MEM_DATA_HI, 64'h0000_0000_0000_0123);
    fork
      oeiras_svd_tb.channel.plain_wedge(ZONE_B, 600, 20);
      begin
        wait_ch_cycles(60);
        oeiras_svd_tb.ring.write_register(MEM_WRITE, 64'h0000_0000_0000_0456);
      end
    join
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, first + 1, ZONE_B, 0, 0, what);
    if (oeiras_svd_tb.servo.flag(groups, 53) !== 1'b1 || oeiras_svd_tb.servo.flag(groups, 52) !== 1'b0)
      oeiras_svd_tb.fail($sformatf("%s: header %016h, expected writeback_cancelled and not seeds_late",
                                   what, oeiras_svd_tb.servo.word(groups, 0)));
    groups++;
    oeiras_svd_tb.ring.read_seed(ZONE_B, seed);
    if (seed !== {128'd0, 64'h123, 64'h456})
      oeiras_svd_tb.fail($sformatf("%s: seed of zone %0d is %064h, expected the host's value", what, ZONE_B, seed));

    // The same wedge without the host write writes its taps back.
    what = "contention write-back";
    oeiras_svd_tb.channel.plain_wedge(ZONE_C, 600, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, first + 2, ZONE_C, 0, 0, what);
    if (oeiras_svd_tb.servo.flag(groups, 53) !== 1'b0 || oeiras_svd_tb.servo.flag(groups, 52) !== 1'b0)
      oeiras_svd_tb.fail($sformatf("%s: header %016h flags a skipped write-back", what, oeiras_svd_tb.servo.word(groups, 0)));
    groups++;
    oeiras_svd_tb.ring.read_seed(ZONE_C, seed);
    if (seed === oeiras_svd_tb.ring.unit_seed())
      oeiras_svd_tb.fail($sformatf("%s: seed of zone %0d is unchanged after an adapting wedge", what, ZONE_C));

    // A host write to the gains of the zone in use acts from the next wedge.
    what = "contention gains in use";
    oeiras_svd_tb.ring.write_register(CONTROL, DIRECTED_CONTROL);
    oeiras_svd_tb.ring.write_register(MEM_ADDR, window({3'b010, ZONE_D[8]}, ZONE_D[7:0]));
    fork
      oeiras_svd_tb.channel.frame_wedge(ZONE_D, GRAY, FRAME_CYCLES, -1);
      begin
        wait_ch_cycles(80 + 20);
        oeiras_svd_tb.ring.write_register(MEM_WRITE, 64'd0);
      end
    join
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups, first + 3, ZONE_D, GRAY, 1'b0, 0, 0, FRAME_CYCLES, 0, 0, what);
    groups++;
    oeiras_svd_tb.channel.frame_wedge(ZONE_D, GRAY, FRAME_CYCLES, -1);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, first + 4, ZONE_D, 0, 0, what);
    if (oeiras_svd_tb.servo.word(groups, 0) >> 48 != 64'h2)
      oeiras_svd_tb.fail($sformatf("%s: header %016h, expected only sam_timeout with zero gains",
                                   what, oeiras_svd_tb.servo.word(groups, 0)));
    groups++;
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_D, UNITY_GAINS);

    // A start while the gate is high aborts the wedge, with no group and no
    // write-back. The start falls in a dropout, and the new wedge counts only
    // its own four cycles of it, as one gap, and none of the aborted wedge's
    // three gaps before it.
    what = "contention start in a wedge";
    oeiras_svd_tb.ring.write_register(CONTROL, ADAPTING_CONTROL);
    oeiras_svd_tb.channel.start_pulse(ZONE_F, 20);
    oeiras_svd_tb.channel.gate_high(284, 20);
    for (int gap = 0; gap < 3; gap++) begin
      oeiras_svd_tb.channel.gate_high(1, 20, 1'b0);
      oeiras_svd_tb.channel.gate_high(1, 20);
    end
    oeiras_svd_tb.channel.gate_high(10, 20, 1'b0);
    oeiras_svd_tb.channel.start_pulse(ZONE_C, 20, 1'b0);
    oeiras_svd_tb.channel.gate_high(3, 20, 1'b0);
    oeiras_svd_tb.channel.gate_high(297, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.expect_quiet(groups + 1, 300.0, what);
    oeiras_svd_tb.servo.check_header(groups, first + 6, ZONE_C, 0, 1, what, 4, 1);
    groups++;
    oeiras_svd_tb.ring.read_seed(ZONE_F, seed);
    if (seed !== oeiras_svd_tb.ring.unit_seed())
      oeiras_svd_tb.fail($sformatf("%s: aborted zone %0d has seed %064h, expected no write-back", what, ZONE_F, seed));
    oeiras_svd_tb.ring.read_register(STATUS, value);
    if (value[15:0] != 16'(first + 7) || value[39:24] != 16'd0)
      oeiras_svd_tb.fail($sformatf("%s: STATUS %016h, expected %0d wedges and no counts", what, value, first + 7));

    // A write-back and the next wedge's seed read on the same zone run in that
    // order. Zone B takes the first wedge alone as the reference; zone C takes
    // the same wedge and, three cycles after its gate falls, a short wedge
    // whose own adaptation moves the taps by less than a unit. The short
    // wedge ends while staging is busy, so its drop is counted in the header
    // of the wedge before it, which commits later.
    what = "contention write-back before the next seed read";
    oeiras_svd_tb.ring.write_seed(ZONE_B, oeiras_svd_tb.ring.unit_seed());
    oeiras_svd_tb.ring.write_seed(ZONE_C, oeiras_svd_tb.ring.unit_seed());
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 300, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.plain_wedge(ZONE_B, 300, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.plain_wedge(ZONE_C, 300, 20);
    oeiras_svd_tb.channel.idle(1);
    oeiras_svd_tb.channel.plain_wedge(ZONE_C, 20, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 300, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 4, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, first + 7, ZONE_A, 0, 0, what);
    oeiras_svd_tb.servo.check_header(groups + 1, first + 8, ZONE_B, 0, 0, what);
    oeiras_svd_tb.servo.check_header(groups + 2, first + 9, ZONE_C, 1, 0, what);
    oeiras_svd_tb.servo.check_header(groups + 3, first + 11, ZONE_A, 0, 0, what);
    groups += 4;
    oeiras_svd_tb.ring.read_seed(ZONE_B, loaded);
    oeiras_svd_tb.ring.read_seed(ZONE_C, seed);
    begin
      int moved;
      int apart;
      moved = 0;
      apart = 0;
      for (int field = 0; field < 3 * oeiras_svd_tb.ring.taps; field++) begin
        if (tap_distance(loaded, oeiras_svd_tb.ring.unit_seed(), field) > moved)
          moved = tap_distance(loaded, oeiras_svd_tb.ring.unit_seed(), field);
        if (tap_distance(loaded, seed, field) > apart)
          apart = tap_distance(loaded, seed, field);
      end
      $display("%s: the first wedge moved a tap by %0d, the short wedge ended %0d from it", what, moved, apart);
      if (moved < 3)
        oeiras_svd_tb.fail($sformatf("%s: the first wedge moved no tap by 3, so the check has nothing to tell", what));
      if (apart > 1)
        oeiras_svd_tb.fail($sformatf("%s: zone %0d ended %0d from the written-back taps, so the short wedge read stale seeds",
                                     what, ZONE_C, apart));
    end

    // Staging holds a group from G+13 until its commit in G+72. A wedge whose
    // results come in G+70 is dropped and counted in that group's header, and
    // one whose results come in G+74 is kept.
    what = "contention staging busy";
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 300, 20);
    oeiras_svd_tb.channel.idle(4);
    oeiras_svd_tb.channel.plain_wedge(ZONE_B, 53, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 300, 20);
    oeiras_svd_tb.channel.idle(4);
    oeiras_svd_tb.channel.plain_wedge(ZONE_B, 57, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 3, 1000.0, what);
    oeiras_svd_tb.servo.expect_quiet(groups + 3, 300.0, what);
    oeiras_svd_tb.servo.check_header(groups, first + 12, ZONE_A, 1, 0, what);
    oeiras_svd_tb.servo.check_header(groups + 1, first + 14, ZONE_A, 0, 0, what);
    oeiras_svd_tb.servo.check_header(groups + 2, first + 15, ZONE_B, 0, 0, what);
    if (oeiras_svd_tb.servo.word(groups + 2, 7) !== {32'd57, 32'd57})
      oeiras_svd_tb.fail($sformatf("%s: word 7 is %016h, expected 57 symbols and 57 gate-high cycles",
                                   what, oeiras_svd_tb.servo.word(groups + 2, 7)));
    groups += 3;

    meetings(first + 16, groups);
    short_wedge_after_cancel(groups);
    aborted_counts(groups);
  endtask

  // A wedge whose gate falls right after its start is seeds_late, and it
  // does not take the writeback_cancelled flag of the wedge before it.
  task automatic short_wedge_after_cancel(inout int groups);
    int    number;
    string what;
    what = "contention one-cycle wedge after a cancelled write-back";
    next_wedge_number(number);
    oeiras_svd_tb.ring.write_register(CONTROL, ADAPTING_CONTROL);
    oeiras_svd_tb.ring.write_register(MEM_ADDR, window(seed_low_select(ZONE_B), ZONE_B[7:0]));
    fork
      oeiras_svd_tb.channel.plain_wedge(ZONE_B, 400, 20);
      begin
        wait_ch_cycles(60);
        oeiras_svd_tb.ring.write_register(MEM_WRITE, 64'h0000_0000_0000_0789);
      end
    join
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.channel.plain_wedge(ZONE_C, 1, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 2, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, number, ZONE_B, 0, 0, what);
    oeiras_svd_tb.servo.check_header(groups + 1, number + 1, ZONE_C, 0, 0, what);
    if (oeiras_svd_tb.servo.flag(groups, 53) !== 1'b1)
      oeiras_svd_tb.fail($sformatf("%s: header %016h, expected writeback_cancelled", what, oeiras_svd_tb.servo.word(groups, 0)));
    if (oeiras_svd_tb.servo.flag(groups + 1, 52) !== 1'b1 || oeiras_svd_tb.servo.flag(groups + 1, 53) !== 1'b0)
      oeiras_svd_tb.fail($sformatf("%s: header %016h, expected seeds_late and not writeback_cancelled",
                                   what, oeiras_svd_tb.servo.word(groups + 1, 0)));
    groups += 2;
    oeiras_svd_tb.servo.expect_quiet(groups, 300.0, what);
  endtask

  // ABORTED COUNT
  // Start pulses in consecutive cycles each abort the wedge before. The count
  // passes 16 in the first wedge and saturates at 255 in the second, so each
  // header shows a count that no lower bit alone can give.
  task automatic aborted_counts(inout int groups);
    localparam int ABORT_RUNS [2] = '{20, 300};
    logic [63:0] value;
    int          number;
    int          expected;
    string       what;

    oeiras_svd_tb.ring.write_register(CONTROL, DIRECTED_CONTROL);
    foreach (ABORT_RUNS[run]) begin
      what = $sformatf("contention %0d aborted wedges", ABORT_RUNS[run]);
      expected = (ABORT_RUNS[run] > 255) ? 255 : ABORT_RUNS[run];
      next_wedge_number(number);
      for (int pulse = 0; pulse <= ABORT_RUNS[run]; pulse++)
        oeiras_svd_tb.channel.start_pulse(ZONE_A, 20);
      fork
        oeiras_svd_tb.channel.gate_high(299, 20);
        begin
          wait_ch_cycles(20);
          oeiras_svd_tb.ring.read_register(STATUS, value);
          if (value[39:32] != 8'(expected))
            oeiras_svd_tb.fail($sformatf("%s: STATUS %016h counts %0d aborted wedges, expected %0d",
                                         what, value, value[39:32], expected));
        end
      join
      oeiras_svd_tb.channel.idle(200);
      oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
      oeiras_svd_tb.servo.check_header(groups, number + ABORT_RUNS[run], ZONE_A, 0, expected, what);
      groups++;
      oeiras_svd_tb.ring.expect_register(STATUS, 64'(number + ABORT_RUNS[run] + 1), what);
    end
    oeiras_svd_tb.servo.expect_quiet(groups, 300.0, "contention aborted wedges");
  endtask

  // SMOKE
  task automatic smoke();
    logic [63:0] value;
    int          groups;
    int          first;
    string       what;

    what = "smoke reset values";
    oeiras_svd_tb.ring.expect_register(CONTROL, 64'd0, what);
    oeiras_svd_tb.ring.expect_register(NCO_STEP, 64'h1_0000, what);
    oeiras_svd_tb.ring.expect_register(FIELDS, FIELDS_RESET, what);
    oeiras_svd_tb.ring.expect_register(STATUS, 64'd0, what);
    oeiras_svd_tb.ring.expect_register(MEM_ADDR, 64'd0, what);
    oeiras_svd_tb.ring.expect_register(MEM_DATA_HI, 64'd0, what);

    what = "smoke register widths";
    oeiras_svd_tb.ring.write_register(CONTROL, '1);
    oeiras_svd_tb.ring.expect_register(CONTROL, 64'h7_FFFF, what);
    oeiras_svd_tb.ring.write_register(NCO_STEP, '1);
    oeiras_svd_tb.ring.expect_register(NCO_STEP, 64'h1_FFFF, what);
    oeiras_svd_tb.ring.write_register(FIELDS, '1);
    oeiras_svd_tb.ring.expect_register(FIELDS, 64'h0FFF_FFFF_1F0F_FFFF, what);
    oeiras_svd_tb.ring.write_register(MEM_ADDR, '1);
    oeiras_svd_tb.ring.expect_register(MEM_ADDR, 64'hFFF, what);
    oeiras_svd_tb.ring.write_register(MEM_DATA_HI, '1);
    oeiras_svd_tb.ring.expect_register(MEM_DATA_HI, '1, what);
    oeiras_svd_tb.ring.write_register(CONTROL, 64'd0);

    setup();
    next_wedge_number(first);
    groups = oeiras_svd_tb.servo.group_count;

    what = "smoke three readers";
    oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, -1);
    oeiras_svd_tb.channel.idle(150);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups, first, ZONE_A, GRAY, 1'b0, 0, 0, FRAME_CYCLES, 0, 0, what);

    // Sixteen gaps of two cycles, with one valid cycle between them
    what = "smoke two readers";
    oeiras_svd_tb.ring.write_register(CONTROL, TWO_READER_CONTROL);
    oeiras_svd_tb.channel.frame_wedge(ZONE_B, OTHER_GRAY, FRAME_CYCLES, 244, 2, 16, 3);
    oeiras_svd_tb.channel.idle(150);
    oeiras_svd_tb.servo.wait_groups(groups + 2, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups + 1, first + 1, ZONE_B, OTHER_GRAY, 1'b1, 32, 16, FRAME_CYCLES, 0, 0, what);

    what = "smoke afe gap";
    oeiras_svd_tb.ring.write_register(CONTROL, DIRECTED_CONTROL);
    oeiras_svd_tb.channel.frame_wedge(ZONE_A, GRAY, FRAME_CYCLES, FRAME_CYCLES - 5);
    oeiras_svd_tb.channel.idle(150);
    oeiras_svd_tb.servo.wait_groups(groups + 3, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups + 2, first + 2, ZONE_A, GRAY, 1'b0, 1, 1, FRAME_CYCLES, 0, 0, what);
    oeiras_svd_tb.servo.expect_quiet(groups + 3, 300.0, what);

    // The largest reader offset moves the window deep into the delay line
    // and leaves every field in place.
    what = "smoke offset 31";
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_F, UNITY_GAINS | FULL_OFFSETS);
    oeiras_svd_tb.channel.frame_wedge(ZONE_F, GRAY, FRAME_CYCLES, -1);
    oeiras_svd_tb.channel.idle(150);
    oeiras_svd_tb.servo.wait_groups(groups + 4, 1000.0, what);
    oeiras_svd_tb.servo.check_frame_group(groups + 3, first + 3, ZONE_F, GRAY, 1'b0, 0, 0, FRAME_CYCLES, 0, 0, what);

    oeiras_svd_tb.ring.read_register(STATUS, value);
    if (value[15:0] != 16'(first + 4) || value[18:16] != 3'd0)
      oeiras_svd_tb.fail($sformatf("smoke: STATUS %016h, expected %0d wedges and nothing pending", value, first + 4));

    symmetric_adaptation(first + 4, groups + 4);
    first += 5;
    groups += 5;
    tap_saturation(first, groups);
    mark_history(first, groups);
    window_at_line_start(first, groups);
    gap_events(first, groups);
    memory_addresses();
    memory_steps();
  endtask

  // Three readers with the same samples, gains, offsets and seeds adapt alike,
  // and a step of v >>> 0 shows every bit of the update.
  task automatic symmetric_adaptation(input int number, input int groups);
    logic [255:0] seed;
    logic [255:0] written_back;
    logic [255:0] upper;
    string        what;
    what = "smoke readers adapt alike";
    seed = '0;
    for (int reader = 0; reader < 3; reader++)
      seed[12 * (reader * oeiras_svd_tb.ring.taps) +: 12] = 12'h055;
    oeiras_svd_tb.ring.write_seed(ZONE_D, seed);
    oeiras_svd_tb.ring.write_register(CONTROL, FINE_ADAPTING_CONTROL);
    oeiras_svd_tb.channel.plain_wedge(ZONE_D, 300, 20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, number, ZONE_D, 0, 0, what);
    oeiras_svd_tb.ring.write_register(CONTROL, DIRECTED_CONTROL);
    oeiras_svd_tb.ring.read_seed(ZONE_D, written_back);
    if (written_back === seed)
      oeiras_svd_tb.fail($sformatf("%s: zone %0d kept its seed, so the check has nothing to tell", what, ZONE_D));
    for (int tap = 0; tap < oeiras_svd_tb.ring.taps; tap++)
      for (int reader = 1; reader < 3; reader++)
        if (written_back[12 * (reader * oeiras_svd_tb.ring.taps + tap) +: 12] !== written_back[12 * tap +: 12])
          oeiras_svd_tb.fail($sformatf("%s: tap %0d of reader %0d is %03h, reader 0 has %03h", what, tap, reader,
                                       written_back[12 * (reader * oeiras_svd_tb.ring.taps + tap) +: 12],
                                       written_back[12 * tap +: 12]));
    upper = {256{1'b1}} << (12 * 3 * oeiras_svd_tb.ring.taps);
    if ((written_back & upper) !== (seed & upper))
      oeiras_svd_tb.fail($sformatf("%s: the seed bits above the taps changed", what));
  endtask

  // With the slicer level far above |z|, the sign error pushes every tap
  // further out on each adapting symbol. Taps seeded at either end of their
  // range must stay there, flag the saturation and be written back unchanged.
  // Then each tap alone sits at the lower limit, with the others at 0, and
  // must raise tap_saturated by itself.
  task automatic tap_saturation(inout int number, inout int groups);
    localparam logic [63:0] WIDE_SLICER_FIELDS = 64'h0FFF_A5F0_030F_4040;
    logic [255:0] seed;
    logic [255:0] written_back;
    logic [11:0]  limit;
    string        what;
    oeiras_svd_tb.ring.write_register(FIELDS, WIDE_SLICER_FIELDS);
    oeiras_svd_tb.ring.write_register(CONTROL, FINE_ADAPTING_CONTROL);
    for (int trial = -2; trial < 3 * oeiras_svd_tb.ring.taps; trial++) begin
      limit = (trial == -1) ? 12'h7FF : 12'h800;
      seed = {4'hA, {(256 - 4){1'b0}}};
      if (trial < 0) begin
        what = (trial == -2) ? "smoke taps at the lower limit" : "smoke taps at the upper limit";
        for (int field = 0; field < 3 * oeiras_svd_tb.ring.taps; field++)
          seed[12 * field +: 12] = limit;
      end else begin
        what = $sformatf("smoke tap %0d of reader %0d at the lower limit",
                         trial % oeiras_svd_tb.ring.taps, trial / oeiras_svd_tb.ring.taps);
        seed[12 * trial +: 12] = limit;
      end
      oeiras_svd_tb.ring.write_seed(ZONE_E, seed);
      oeiras_svd_tb.channel.plain_wedge(ZONE_E, (trial < 0) ? 300 : 150, 1);
      oeiras_svd_tb.channel.idle(200);
      oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
      oeiras_svd_tb.servo.check_header(groups, number, ZONE_E, 0, 0, what);
      if (oeiras_svd_tb.servo.word(groups, 0) >> 48 != 64'h102)
        oeiras_svd_tb.fail($sformatf("%s: header %016h, expected only sam_timeout and tap_saturated",
                                     what, oeiras_svd_tb.servo.word(groups, 0)));
      if (trial < 0) begin
        oeiras_svd_tb.ring.read_seed(ZONE_E, written_back);
        if (written_back !== seed)
          oeiras_svd_tb.fail($sformatf("%s: zone %0d wrote back %064h, expected %064h", what, ZONE_E, written_back, seed));
      end
      number++;
      groups++;
    end
    oeiras_svd_tb.ring.restore_directed_registers(DIRECTED_CONTROL);
  endtask

  // The mark search of a wedge sees only its own decisions. A wedge of +1
  // decisions leaves a history of ones, and the next wedge, all -1 from its
  // first symbol, must time out on a mark of fifteen ones and a zero.
  task automatic mark_history(inout int number, inout int groups);
    localparam logic [63:0] ONES_ZERO_MARK_FIELDS = 64'h0100_FFFE_030F_1000;
    string what;
    what = "smoke mark search after a wedge of ones";
    oeiras_svd_tb.ring.write_register(FIELDS, ONES_ZERO_MARK_FIELDS);
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 100, 20);
    for (int index = 0; index < 80; index++)
      oeiras_svd_tb.channel.cycle(1'b0, 1'b0, 9'd0, 1'b1, oeiras_svd_tb.channel.all_readers(-20));
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 100, -20);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 2, 1000.0, what);
    for (int group = groups; group < groups + 2; group++) begin
      oeiras_svd_tb.servo.check_header(group, number + group - groups, ZONE_A, 0, 0, what);
      if (oeiras_svd_tb.servo.word(group, 0) >> 48 != 64'h2)
        oeiras_svd_tb.fail($sformatf("%s: group %0d header %016h, expected only sam_timeout",
                                     what, group, oeiras_svd_tb.servo.word(group, 0)));
    end
    number += 2;
    groups += 2;
    oeiras_svd_tb.ring.restore_directed_registers(DIRECTED_CONTROL);
  endtask

  // A rising ramp steps every timing loop down by half a sample a symbol
  // until the phase offset reaches its lower limit of -16 samples and the
  // phase clamps at -8, where an offset of 1 puts the window at the start of
  // the delay line. A falling ramp steps the loops up in the same way. An
  // NCO_STEP above 0x10000 holds the step at 0x10000 whatever the frequency
  // terms do, so only coefficient words 0, 63 and 127 are read. The readers
  // see the same samples and must end with equal phase offsets: at the lower
  // limit after a rising ramp, at the upper limit after a falling one, and
  // equal after a rise and a fall.
  task automatic window_at_line_start(inout int number, inout int groups);
    localparam logic [63:0] LOOP_CONTROL = 64'h0002_0F09;
    localparam logic [63:0] RAMP_FIELDS = 64'h0FFF_0000_030F_FFFF;
    localparam logic [63:0] OFFSET_ONE = UNITY_GAINS | 64'h0000_0004_0002_0001;
    logic [63:0] offsets;
    logic [15:0] expected;
    int          value;
    string       what;
    for (int reader = 0; reader < 3; reader++) begin
      oeiras_svd_tb.ring.write_memory(reader[3:0], 8'd63, {64'd0, 64'h0000_0000_1000_0000});
      oeiras_svd_tb.ring.write_memory(reader[3:0], 8'd127, {64'd0, 64'h0000_0000_1000_0000});
    end
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_F, OFFSET_ONE);
    oeiras_svd_tb.ring.write_seed(ZONE_F, oeiras_svd_tb.ring.unit_seed());
    oeiras_svd_tb.ring.write_register(NCO_STEP, 64'h1_FFFF);
    oeiras_svd_tb.ring.write_register(FIELDS, RAMP_FIELDS);
    oeiras_svd_tb.ring.write_register(CONTROL, LOOP_CONTROL);
    for (int shape = 0; shape < 3; shape++) begin
      case (shape)
        0: what = "smoke phase offsets after a rising ramp";
        1: what = "smoke phase offsets after a falling ramp";
        default: what = "smoke phase offsets after a rise and a fall";
      endcase
      for (int index = 0; index < 200; index++) begin
        case (shape)
          0: value = (index < 48) ? index : 47;
          1: value = (index < 64) ? 63 - index : 0;
          default: value = (index < 48) ? index : ((index < 96) ? 95 - index : 0);
        endcase
        if (index == 0)
          oeiras_svd_tb.channel.start_pulse(ZONE_F, value);
        else
          oeiras_svd_tb.channel.gate_high(1, value);
      end
      oeiras_svd_tb.channel.idle(200);
      oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
      oeiras_svd_tb.servo.check_header(groups, number, ZONE_F, 0, 0, what);
      offsets = oeiras_svd_tb.servo.word(groups, 6);
      if (oeiras_svd_tb.servo.flag(groups, 55) !== 1'b1)
        oeiras_svd_tb.fail($sformatf("%s: header %016h, no loop_saturated, so the phase never reached its limit",
                                     what, oeiras_svd_tb.servo.word(groups, 0)));
      expected = (shape == 0) ? 16'h8000 : ((shape == 1) ? 16'h7FFF : offsets[15:0]);
      if (offsets[15:0] !== expected || offsets[31:16] !== expected || offsets[47:32] !== expected)
        oeiras_svd_tb.fail($sformatf("%s: word 6 is %016h, expected three phase offsets of %04h", what, offsets, expected));
      number++;
      groups++;
    end
    oeiras_svd_tb.ring.write_offsets_gains(ZONE_F, UNITY_GAINS);
    oeiras_svd_tb.ring.restore_directed_registers(DIRECTED_CONTROL);
  endtask

  // GAP EVENTS
  // Plain wedges whose gaps the header must count, one per run of gate-high
  // cycles with afe_valid low, up to 15. The last two wedges lie one gate-low
  // cycle apart with afe_valid low from the end of the first into the second,
  // and each has one gap of its own.
  task automatic gap_events(inout int number, inout int groups);
    string what;
    what = "smoke gap running before the start";
    oeiras_svd_tb.channel.idle(3, 1'b0);
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 100, 20, 0, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 1, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups, number, ZONE_A, 0, 0, what, 2, 1);

    what = "smoke 15 gaps from the first cycle";
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 100, 20, 0, 1, 15, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 2, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups + 1, number + 1, ZONE_A, 0, 0, what, 15, 15);

    what = "smoke 16 gaps";
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 100, 20, 1, 1, 16, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 3, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups + 2, number + 2, ZONE_A, 0, 0, what, 16, 16);

    what = "smoke 40 gaps up to the last cycle";
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 97, 20, 18, 1, 40, 2);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 4, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups + 3, number + 3, ZONE_A, 0, 0, what, 40, 40);

    what = "smoke long gap";
    oeiras_svd_tb.channel.plain_wedge(ZONE_A, 400, 20, 10, 385);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 5, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups + 4, number + 4, ZONE_A, 0, 0, what, 385, 1);

    what = "smoke gaps on both sides of a gate-low interval";
    oeiras_svd_tb.channel.start_pulse(ZONE_A, 20);
    oeiras_svd_tb.channel.gate_high(89, 20);
    oeiras_svd_tb.channel.gate_high(10, 20, 1'b0);
    oeiras_svd_tb.channel.idle(1, 1'b0);
    oeiras_svd_tb.channel.plain_wedge(ZONE_B, 100, 20, 0, 5);
    oeiras_svd_tb.channel.idle(200);
    oeiras_svd_tb.servo.wait_groups(groups + 7, 1000.0, what);
    oeiras_svd_tb.servo.check_header(groups + 5, number + 5, ZONE_A, 0, 0, what, 10, 1);
    oeiras_svd_tb.servo.check_header(groups + 6, number + 6, ZONE_B, 0, 0, what, 5, 1);
    oeiras_svd_tb.servo.expect_quiet(groups + 7, 300.0, what);
    number += 7;
    groups += 7;
  endtask

  // Words whose addresses differ in one bit must not alias, in every memory,
  // and no memory may take another's words. Every memory is written before
  // any is read.
  task automatic memory_addresses();
    localparam logic [7:0] CENTRE = 8'h5A;
    logic [127:0] word;
    logic [127:0] expected;
    logic [7:0]   address;
    logic [3:0]   select;
    int           depth_bits;
    string        what;
    what = "smoke memory addresses";
    foreach (MEMORY_SELECTS[index]) begin
      select = MEMORY_SELECTS[index];
      depth_bits = (select < 4) ? 7 : 8;
      for (int bit_index = -1; bit_index < depth_bits; bit_index++) begin
        address = (bit_index < 0) ? CENTRE : CENTRE ^ (8'd1 << bit_index);
        if (select < 4)
          address[7] = 1'b0;
        oeiras_svd_tb.ring.write_memory(select, address, address_pattern(select, address));
      end
    end
    foreach (MEMORY_SELECTS[index]) begin
      select = MEMORY_SELECTS[index];
      depth_bits = (select < 4) ? 7 : 8;
      for (int bit_index = -1; bit_index < depth_bits; bit_index++) begin
        address = (bit_index < 0) ? CENTRE : CENTRE ^ (8'd1 << bit_index);
        if (select < 4)
          address[7] = 1'b0;
        expected = address_pattern(select, address);
        if (select < 8)
          expected[127:64] = '0;
        oeiras_svd_tb.ring.read_memory(select, address, word);
        if (word !== expected)
          oeiras_svd_tb.fail($sformatf("%s: select %0d word %02h reads %032h, expected %032h",
                                       what, select, address, word, expected));
      end
    end
  endtask

  // The select and address stand in both halves, and odd and even
  // addresses take complementary masks, so every data bit is read back both
  // as 0 and as 1.
  function automatic logic [127:0] address_pattern(input logic [3:0] select, input logic [7:0] address);
    logic [127:0] word;
    word = {32'hC0DE_0000 | {24'd0, address}, 28'd0, select, 64'h0123_4567_0000_0000 | {52'd0, select, address}};
    return word ^ (address[0] ? {64{2'b01}} : {64{2'b10}});
  endfunction

  // A window access steps the address with a carry out of every bit, and
  // wraps at the memory's depth.
  task automatic memory_steps();
    localparam logic [3:0] STEP_SELECTS [3] = '{4'd2, 4'd5, 4'd11};
    logic [3:0]  select;
    logic [7:0]  mask;
    logic [7:0]  address;
    logic [63:0] data;
    int          depth_bits;
    string       what;
    what = "smoke memory address steps";
    foreach (STEP_SELECTS[index]) begin
      select = STEP_SELECTS[index];
      depth_bits = (select < 4) ? 7 : 8;
      mask = 8'((1 << depth_bits) - 1);
      for (int bit_index = 0; bit_index <= depth_bits; bit_index++) begin
        address = ((8'h53 << (bit_index + 1)) | 8'((1 << bit_index) - 1)) & mask;
        oeiras_svd_tb.ring.write_register(MEM_ADDR, window(select, address));
        oeiras_svd_tb.ring.read_register(MEM_READ, data);
        oeiras_svd_tb.ring.expect_register(MEM_ADDR, window(select, (address + 8'd1) & mask), what);
      end
    end
  endtask

endmodule
