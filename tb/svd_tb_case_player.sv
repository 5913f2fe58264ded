// Plays a test case of the reference model and checks its result groups.
`timescale 1ns/1ps
module svd_tb_case_player;

  localparam int STIM_DEPTH = 1 << 19;
  localparam int EXPECT_DEPTH = 8 * 1024;
  localparam int WEDGE_LIMIT = 4096;

  localparam logic [3:0] PORT_CYCLE = 4'h0;
  localparam logic [3:0] REGISTER_WRITE = 4'h1;
  localparam logic [3:0] REGISTER_READ = 4'h2;
  localparam logic [3:0] IDLE = 4'h3;
  localparam logic [3:0] READY_POLICY = 4'h4;
  localparam logic [3:0] WAIT_DELIVERY = 4'h5;
  localparam logic [3:0] END_OF_CASE = 4'hF;

  logic [79:0] stim_first [0:STIM_DEPTH - 1];
  logic [79:0] stim_second [0:STIM_DEPTH - 1];
  logic [63:0] expect_first [0:EXPECT_DEPTH - 1];
  logic [63:0] expect_second [0:EXPECT_DEPTH - 1];

  int stim_lines;
  int expect_words;
  int expect_groups;
  int group_base;

  // WEDGES OF THE STIMULUS
  bit      enable = 1'b0;
  bit      wedge_active = 1'b0;
  int      wedges_started = 0;
  int      wedge_gate_cycles [0:WEDGE_LIMIT - 1];
  longint  gate_high_cycles = 0;

  // LOADING
  task automatic require_file(input string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      oeiras_svd_tb.fail($sformatf("%s cannot be read", name));
    else
      $fclose(descriptor);
  endtask

  // Each file is read twice over different fills, and a line counts as present
  // where both reads agree, so no fill value can pass for data.
  task automatic load(input string case_name);
    string case_dir;
    string stim_file;
    string expect_file;
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";
    stim_file = {case_dir, "/", case_name, "/stim.hex"};
    expect_file = {case_dir, "/", case_name, "/expect.hex"};
    require_file(stim_file);
    require_file(expect_file);

    foreach (stim_first[index]) begin
      stim_first[index] = '0;
      stim_second[index] = '1;
    end
    $readmemh(stim_file, stim_first);
    $readmemh(stim_file, stim_second);
    stim_lines = 0;
    while (stim_lines < STIM_DEPTH && stim_first[stim_lines] === stim_second[stim_lines])
      stim_lines++;

    foreach (expect_first[index]) begin
      expect_first[index] = '0;
      expect_second[index] = '1;
    end
    $readmemh(expect_file, expect_first);
    $readmemh(expect_file, expect_second);
    expect_words = 0;
    while (expect_words < EXPECT_DEPTH && expect_first[expect_words] === expect_second[expect_words])
      expect_words++;
    expect_groups = expect_words / 8;

    $display("case %s: %0d stimulus lines, %0d expected groups", case_name, stim_lines, expect_groups);
    if (stim_lines == 0 || stim_lines == STIM_DEPTH)
      oeiras_svd_tb.fail($sformatf("case %s: %s is missing, empty or too long", case_name, stim_file));
    else if (stim_first[stim_lines - 1][79:76] != END_OF_CASE)
      oeiras_svd_tb.fail($sformatf("case %s: %s does not end with an end line", case_name, stim_file));
    if (expect_words % 8 != 0 || expect_words == EXPECT_DEPTH)
      oeiras_svd_tb.fail($sformatf("case %s: %s holds %0d words, not whole groups", case_name, expect_file, expect_words));
  endtask

  // Time bound of a case, from its own lines.
  function automatic real budget_ns();
    real total;
    logic [79:0] line;
    total = 20000.0;
    for (int index = 0; index < stim_lines; index++) begin
      line = stim_first[index];
      case (line[79:76])
        PORT_CYCLE: total = total + 2.0 * oeiras_svd_tb.period_ns;
        REGISTER_WRITE, REGISTER_READ: total = total + 4000.0;
        IDLE: total = total + 2.0 * oeiras_svd_tb.period_ns * real'(line[31:0]);
        WAIT_DELIVERY: total = total + 50000.0;
        default: total = total + 10.0;
      endcase
    end
    return total;
  endfunction

  // PLAYING
  task automatic port_cycle(input logic [79:0] line);
    logic gate;
    logic start;
    gate = line[32];
    start = line[31];
    if (gate)
      gate_high_cycles++;
    if (gate && start && enable) begin
      wedge_active = 1'b1;
      if (wedges_started < WEDGE_LIMIT)
        wedge_gate_cycles[wedges_started] = 0;
      wedges_started++;
    end
    if (!gate)
      wedge_active = 1'b0;
    if (wedge_active && wedges_started <= WEDGE_LIMIT)
      wedge_gate_cycles[wedges_started - 1]++;
    oeiras_svd_tb.channel.cycle(gate, start, line[30:22], line[21], line[20:0]);
  endtask

  task automatic hold_ports_idle();
    oeiras_svd_tb.channel.cycle(1'b0, 1'b0, 9'd0, 1'b1, 21'd0);
  endtask

  task automatic register_write(input int number, input logic [79:0] line);
    logic [7:0]  status;
    logic [63:0] data;
    hold_ports_idle();
    oeiras_svd_tb.ring.request(1'b1, line[69:64], line[63:0], status, data);
    if (status != 8'd0)
      oeiras_svd_tb.fail($sformatf("line %0d: write of register %02h gave status %02h, expected 00",
                                   number + 1, line[69:64], status));
    if (line[69:64] == 6'h01)
      enable = line[0];
  endtask

  task automatic register_read(input int number, input logic [79:0] line);
    logic [7:0]  status;
    logic [63:0] data;
    hold_ports_idle();
    oeiras_svd_tb.ring.request(1'b0, line[69:64], 64'd0, status, data);
    if (status != 8'd0)
      oeiras_svd_tb.fail($sformatf("line %0d: read of register %02h gave status %02h, expected 00",
                                   number + 1, line[69:64], status));
    else if (data !== line[63:0])
      oeiras_svd_tb.fail($sformatf("line %0d: register %02h reads %016h, expected %016h",
                                   number + 1, line[69:64], data, line[63:0]));
  endtask

  task automatic wait_delivery(input int number);
    int last_count;
    int quiet_cycles;
    last_count = oeiras_svd_tb.servo.group_count;
    quiet_cycles = 0;
    while (oeiras_svd_tb.servo.group_count - group_base < expect_groups && quiet_cycles < 20000) begin
      oeiras_svd_tb.channel.idle(1);
      if (oeiras_svd_tb.servo.group_count != last_count) begin
        last_count = oeiras_svd_tb.servo.group_count;
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
      end
    end
    if (oeiras_svd_tb.servo.group_count - group_base < expect_groups)
      oeiras_svd_tb.fail($sformatf("line %0d: %0d of %0d expected groups delivered, then none for 20000 cycles",
                                   number + 1, oeiras_svd_tb.servo.group_count - group_base, expect_groups));
  endtask

  // COMPARISON
  task automatic compare_groups(input string case_name, output longint matched_cycles);
    int received;
    int mismatches;
    int wedge_number;
    logic [63:0] actual;
    logic [63:0] expected;

    received = oeiras_svd_tb.servo.group_count - group_base;
    matched_cycles = 0;
    for (int group = 0; group < received && group < expect_groups; group++) begin
      mismatches = 0;
      for (int index = 0; index < 8; index++) begin
        actual = oeiras_svd_tb.servo.word(group_base + group, index);
        expected = expect_first[8 * group + index];
        if (actual !== expected) begin
          $display("case %s: group %0d word %0d (expect.hex line %0d) is %016h, expected %016h",
                   case_name, group, index, 8 * group + index + 1, actual, expected);
          mismatches++;
        end
      end
      oeiras_svd_tb.servo.check_gap_relation(group_base + group, {"case ", case_name});
      if (mismatches != 0) begin
        oeiras_svd_tb.fail($sformatf("case %s: group %0d differs from the model in %0d of 8 words",
                                     case_name, group, mismatches));
      end else begin
        wedge_number = expect_first[8 * group][15:0];
        if (wedge_number < wedges_started && wedge_number < WEDGE_LIMIT)
          matched_cycles = matched_cycles + wedge_gate_cycles[wedge_number];
      end
    end
    if (received != expect_groups)
      oeiras_svd_tb.fail($sformatf("case %s: %0d groups delivered, the model expects %0d",
                                   case_name, received, expect_groups));
    if (oeiras_svd_tb.servo.partial_groups != 0)
      oeiras_svd_tb.fail($sformatf("case %s: %0d groups delivered in part",
                                   case_name, oeiras_svd_tb.servo.partial_groups));
  endtask

  task automatic play(input string case_name, input bit report_throughput);
    logic [79:0] line;
    longint matched_cycles;
    int number;
    bit ended;

    load(case_name);
    oeiras_svd_tb.extend_deadline(budget_ns());
    group_base = oeiras_svd_tb.servo.group_count;
    ended = 1'b0;
    number = 0;

    while (!ended && number < stim_lines) begin
      line = stim_first[number];
      case (line[79:76])
        PORT_CYCLE: port_cycle(line);
        REGISTER_WRITE: register_write(number, line);
        REGISTER_READ: register_read(number, line);
        IDLE: oeiras_svd_tb.channel.idle(line[31:0]);
        READY_POLICY: oeiras_svd_tb.servo.set_take(line[0]);
        WAIT_DELIVERY: wait_delivery(number);
        END_OF_CASE: ended = 1'b1;
        default: begin
          oeiras_svd_tb.fail($sformatf("case %s: line %0d has unknown kind %h", case_name, number + 1, line[79:76]));
          ended = 1'b1;
        end
      endcase
      number++;
    end

    // Every expected group must arrive and no other may follow.
    wait_delivery(number - 1);
    oeiras_svd_tb.channel.idle(500);
    compare_groups(case_name, matched_cycles);

    if (report_throughput) begin
      if (gate_high_cycles == 0)
        oeiras_svd_tb.fail($sformatf("case %s: no gate-high cycle, so no throughput", case_name));
      else
        $display("FIGURE samples_per_cycle %0.4f", real'(matched_cycles) / real'(gate_high_cycles));
    end
  endtask

endmodule
