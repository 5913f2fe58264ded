// Servo controller side of the bench, which takes result words in whole groups.
`timescale 1ns/1ps
module svd_tb_servo (
  input  logic        clk_svc,
  input  logic        rst_svc_n,
  input  logic [63:0] svc_data,
  input  logic        svc_valid,
  output logic        svc_ready
);

  localparam int GROUP_LIMIT = 1024;

  bit armed = 1'b0;
  bit take = 1'b1;

  logic [63:0] group_word [0:8 * GROUP_LIMIT - 1];
  real         group_start_ns [0:GROUP_LIMIT - 1];
  logic [63:0] partial_word [0:7];
  int          group_count = 0;
  int          word_in_group = 0;
  int          partial_groups = 0;
  int          words_taken = 0;
  int          reset_cycles = 0;
  int          reset_tail = 0;
  bit          tail_cut = 1'b0;

  bit          valid_before = 1'b0;
  bit          waiting = 1'b0;
  logic [63:0] waiting_word;

  initial svc_ready = 1'b0;

  // WORD TRANSFER
  // Ready is driven and valid sampled a quarter period after the rising edge,
  // so a word seen with both high is taken at the next edge. The reset reaches
  // the FIFO's read side through its synchronizer, so valid is judged from the
  // fourth cycle of the reset on, and words of a cut group are set aside. A
  // word not taken before the reset is flushed with its group. The read side
  // goes on for two cycles after the pin falls, so after a reset of one cycle
  // words can still be taken in the two cycles after it ends. They belong to
  // the group that the reset cuts.
  always begin
    @(posedge clk_svc);
    #0.625;
    svc_ready = armed && take;
    if (!rst_svc_n) begin
      reset_cycles++;
      reset_tail = 2;
      if (reset_cycles == 1)
        tail_cut = (word_in_group != 0);
      if (word_in_group != 0)
        partial_groups++;
      word_in_group = 0;
      valid_before = 1'b0;
      waiting = 1'b0;
      if (armed && reset_cycles > 3 && svc_valid !== 1'b0)
        oeiras_svd_tb.fail("servo: svc_valid not low during rst_svc_n");
    end else if (armed) begin
      reset_cycles = 0;
      if (svc_valid === 1'bx)
        oeiras_svd_tb.fail("servo: svc_valid unknown after reset");

      // Offers come every other cycle at most, and a word not taken comes back unchanged.
      if (svc_valid === 1'b1 && valid_before)
        oeiras_svd_tb.fail("servo: svc_valid high in two cycles in a row");
      if (svc_valid === 1'b1 && waiting && svc_data !== waiting_word)
        oeiras_svd_tb.fail($sformatf("servo: word %016h was not taken, and %016h came in its place", waiting_word, svc_data));
      valid_before = (svc_valid === 1'b1);
      if (svc_valid === 1'b1) begin
        waiting = !svc_ready;
        waiting_word = svc_data;
      end

      if (reset_tail > 0) begin
        reset_tail--;
        if (svc_valid === 1'b1 && svc_ready) begin
          words_taken++;
          if (!tail_cut)
            partial_groups++;
          tail_cut = 1'b1;
        end
      end else if (svc_valid === 1'b1 && svc_ready) begin
        if (word_in_group == 0 && group_count < GROUP_LIMIT)
          group_start_ns[group_count] = $realtime;
        partial_word[word_in_group] = svc_data;
        word_in_group++;
        words_taken++;
        if (word_in_group == 8) begin
          if (group_count < GROUP_LIMIT)
            for (int index = 0; index < 8; index++)
              group_word[8 * group_count + index] = partial_word[index];
          group_count++;
          word_in_group = 0;
        end
      end
    end
  end

  task automatic arm();
    armed = 1'b1;
  endtask

  task automatic set_take(input bit value);
    take = value;
  endtask

  function automatic logic [63:0] word(input int group, input int index);
    return group_word[8 * group + index];
  endfunction

  // Wait until count groups have arrived, or fail after the limit.
  task automatic wait_groups(input int count, input real limit_ns, input string what);
    real until_ns;
    until_ns = $realtime + limit_ns;
    while (group_count < count && $realtime < until_ns)
      @(posedge clk_svc);
    if (group_count < count)
      oeiras_svd_tb.fail($sformatf("%s: %0d result groups after %0.0f ns, expected %0d",
                                   what, group_count, limit_ns, count));
  endtask

  // Wait, then require that no further word arrived.
  task automatic expect_quiet(input int count, input real wait_ns, input string what);
    #(wait_ns);
    if (group_count != count || word_in_group != 0)
      oeiras_svd_tb.fail($sformatf("%s: %0d groups and %0d words of another, expected %0d groups",
                                   what, group_count, word_in_group, count));
  endtask

  // HEADER
  // Every group checked here also has its gap count and gap-event count
  // checked, which are 0 for a wedge with afe_valid high throughout.
  task automatic check_header(input int group, input int wedge_number, input logic [8:0] zone,
                              input int dropped, input int aborted, input string what,
                              input int gap_cycles = 0, input int gap_events = 0);
    logic [63:0] header;
    header = word(group, 0);
    if (header[15:0] != wedge_number[15:0])
      oeiras_svd_tb.fail($sformatf("%s: group %0d has wedge number %0d, expected %0d",
                                   what, group, header[15:0], wedge_number));
    if (header[24:16] != zone)
      oeiras_svd_tb.fail($sformatf("%s: group %0d has zone %0d, expected %0d", what, group, header[24:16], zone));
    if (dropped >= 0 && header[39:32] != dropped[7:0])
      oeiras_svd_tb.fail($sformatf("%s: group %0d counts %0d dropped groups, expected %0d",
                                   what, group, header[39:32], dropped));
    if (aborted >= 0 && header[47:40] != aborted[7:0])
      oeiras_svd_tb.fail($sformatf("%s: group %0d counts %0d aborted wedges, expected %0d",
                                   what, group, header[47:40], aborted));
    if (header[31:25] != 0)
      oeiras_svd_tb.fail($sformatf("%s: group %0d header %016h has unlisted bits set", what, group, header));
    check_gap_count(group, gap_cycles, gap_events, what);
  endtask

  // GAP COUNT AND GAP EVENTS
  function automatic logic [7:0] gap_count(input int gap_cycles);
    return (gap_cycles > 255) ? 8'd255 : 8'(gap_cycles);
  endfunction

  function automatic logic [3:0] gap_event_count(input int gap_events);
    return (gap_events > 15) ? 4'd15 : 4'(gap_events);
  endfunction

  task automatic check_gap_count(input int group, input int gap_cycles, input int gap_events, input string what);
    logic [63:0] position;
    logic [63:0] header;
    position = word(group, 5);
    header = word(group, 0);
    if (position[63:56] != gap_count(gap_cycles) || position[55:54] != 2'd0)
      oeiras_svd_tb.fail($sformatf("%s: group %0d word 5 is %016h, expected a gap count of %0d",
                                   what, group, position, gap_count(gap_cycles)));
    if (flag(group, 59) !== (gap_cycles != 0))
      oeiras_svd_tb.fail($sformatf("%s: group %0d header %016h, expected afe_gap %0d",
                                   what, group, header, gap_cycles != 0));
    if (header[63:60] !== gap_event_count(gap_events))
      oeiras_svd_tb.fail($sformatf("%s: group %0d header %016h, expected %0d gap events",
                                   what, group, header, gap_event_count(gap_events)));
    check_gap_relation(group, what);
  endtask

  // Whatever the traffic, the gap-event count is 0 exactly when the gap count
  // is, and never larger than it.
  task automatic check_gap_relation(input int group, input string what);
    logic [3:0] events;
    logic [7:0] cycles;
    events = word(group, 0) >> 60;
    cycles = word(group, 5) >> 56;
    if ((events == 0) != (cycles == 0) || 8'(events) > cycles)
      oeiras_svd_tb.fail($sformatf("%s: group %0d has %0d gap events and a gap count of %0d",
                                   what, group, events, cycles));
  endtask

  function automatic logic flag(input int group, input int position);
    logic [63:0] header;
    header = word(group, 0);
    return header[position];
  endfunction

  // SERVO FRAME RESULTS
  // With the directed set-up (unit gains, phase 0, loops off) the symbols are
  // exactly 8 times the samples, so every word of a frame wedge follows from
  // the plan's formulas.
  task automatic check_frame_group(input int group, input int wedge_number, input logic [8:0] zone,
                                   input logic [15:0] gray, input bit two_reader, input int gap_cycles,
                                   input int gap_events, input int gate_cycles, input int dropped,
                                   input int aborted, input string what);
    logic [63:0] expected [8];
    logic [63:0] mask [8];
    logic [15:0] track;
    logic [63:0] bursts;
    logic [1:0]  quadrant;
    logic [1:0]  low_gray;
    logic [2:0]  cross_passed;
    int          mismatches;

    track = gray;
    for (int index = 14; index >= 0; index--)
      track[index] = track[index + 1] ^ gray[index];
    bursts = {16'd0, 16'd503, 16'd0, 16'd1007};
    quadrant = 2'b11;
    low_gray = track[1:0] ^ (track[1:0] >> 1);
    cross_passed = (quadrant == low_gray) ? (two_reader ? 3'b011 : 3'b111) : 3'b000;

    expected[0] = {gap_event_count(gap_events), gap_cycles != 0, two_reader, 6'd0, 4'b1101, 8'(aborted), 8'(dropped), 7'd0, zone, wedge_number[15:0]};
    expected[1] = {16'd0, gray, 11'd0, 4'd0, 1'b0, track};
    expected[2] = bursts;
    expected[3] = bursts;
    expected[4] = two_reader ? 64'd0 : bursts;
    expected[5] = {gap_count(gap_cycles), 2'd0, 3'b000, cross_passed, two_reader ? 16'd0 : 16'h4000, 16'h4000, 16'h4000};
    expected[6] = {16'h8000, 48'd0};
    expected[7] = {32'(gate_cycles), 32'(gate_cycles)};

    foreach (mask[index])
      mask[index] = '1;
    mask[1][20:17] = 4'd0;
    if (dropped < 0)
      mask[0][39:32] = 8'd0;
    if (aborted < 0)
      mask[0][47:40] = 8'd0;

    mismatches = 0;
    for (int index = 0; index < 8; index++) begin
      if (((word(group, index) ^ expected[index]) & mask[index]) != 0) begin
        $display("%s: group %0d word %0d is %016h, expected %016h (mask %016h)",
                 what, group, index, word(group, index), expected[index], mask[index]);
        mismatches++;
      end
    end
    if (mismatches != 0)
      oeiras_svd_tb.fail($sformatf("%s: group %0d differs from the servo frame in %0d words", what, group, mismatches));
    check_gap_relation(group, what);
  endtask

endmodule
