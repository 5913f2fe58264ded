// Directed phases in which a clk_ch reset lands on a zone SRAM write.
`timescale 1ns/1ps
module svd_tb_write_cut_runs;

  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] MEM_ADDR = 6'h05;
  localparam logic [5:0] MEM_WRITE = 6'h07;

  localparam logic [63:0] DIRECTED_CONTROL = 64'h0002_0041;
  localparam logic [63:0] ADAPTING_CONTROL = 64'h0002_0045;
  localparam logic [63:0] UNITY_GAINS = {13'd0, 12'h400, 5'd0, 12'h400, 5'd0, 12'h400, 5'd0};

  localparam logic [8:0] ZONES [2] = '{9'd41, 9'd297};
  localparam logic [8:0] WEDGE_ZONE = 9'd43;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] NOT_READY = 8'd2;
  localparam logic [7:0] ABORTED = 8'd3;

  // Delays of the reset after the end of a MEM_WRITE frame, in clk_ch periods.
  // They step one period at a time across the cycles in which the write is
  // executed on clk_ch, so that one reset begins in exactly that cycle.
  localparam int FIRST_DELAY = 19;
  localparam int LAST_DELAY = 31;

  // Edges after the one that shows the gate low, after which the one-cycle
  // reset pin falls. The write-back of cycle G + 12 meets a pin that falls
  // after the tenth.
  localparam int FIRST_EDGE = 8;
  localparam int LAST_EDGE = 12;

  // SET-UP
  task automatic setup();
    oeiras_svd_tb.extend_deadline(400000.0);
    oeiras_svd_tb.ring.load_directed_coefficients();
    oeiras_svd_tb.ring.restore_directed_registers(DIRECTED_CONTROL);
    for (int bank = 0; bank < 2; bank++)
      oeiras_svd_tb.ring.write_offsets_gains(ZONES[bank], UNITY_GAINS);
    oeiras_svd_tb.ring.prepare_zone(WEDGE_ZONE);
  endtask

  task automatic one_cycle_ch_reset();
    @(posedge oeiras_svd_tb.clk_ch);
    #(0.1 * oeiras_svd_tb.period_ns);
    oeiras_svd_tb.set_ch_reset(1'b0);
    #(0.8 * oeiras_svd_tb.period_ns);
    oeiras_svd_tb.set_ch_reset(1'b1);
  endtask

  // OFFSETS AND GAINS WRITE CUT BY A RESET
  // An ABORTED or NOT_READY write is not executed and an OK write is, in
  // either bank of the offsets and gains SRAMs.
  task automatic og_write_cut(input int bank);
    logic [63:0] written;
    logic [63:0] value;
    logic [7:0]  status;
    logic [63:0] data;
    int          executed;
    string       what;

    what = $sformatf("og write cut by a reset, bank %0d", bank);
    executed = 0;
    for (int delay = FIRST_DELAY; delay <= LAST_DELAY; delay++) begin
      written = UNITY_GAINS ^ 64'(delay << 5);
      oeiras_svd_tb.ring.write_register(MEM_ADDR, {52'd0, 3'b010, ZONES[bank][8], ZONES[bank][7:0]});
      oeiras_svd_tb.ring.send_request(1'b1, MEM_WRITE, written, 1'b0);
      #(0.5 + oeiras_svd_tb.period_ns * delay);
      oeiras_svd_tb.pulse_ch_reset(5.0);
      oeiras_svd_tb.ring.wait_response(status, data);
      if (status != OK && status != NOT_READY && status != ABORTED)
        oeiras_svd_tb.fail($sformatf("%s: response status %02h, expected OK, NOT_READY or ABORTED", what, status));
      oeiras_svd_tb.ring.wait_ready();
      oeiras_svd_tb.ring.read_offsets_gains(ZONES[bank], value);
      if (status == OK) begin
        executed++;
        if (value !== written)
          oeiras_svd_tb.fail($sformatf("%s: delay %0d answered OK but zone %0d holds %016h, expected %016h",
                                       what, delay, ZONES[bank], value, written));
      end else if (value !== UNITY_GAINS) begin
        oeiras_svd_tb.fail($sformatf("%s: delay %0d answered %02h but zone %0d holds %016h, expected %016h",
                                     what, delay, status, ZONES[bank], value, UNITY_GAINS));
      end
      oeiras_svd_tb.ring.write_offsets_gains(ZONES[bank], UNITY_GAINS);
    end

    // The sweep must see both outcomes, or it missed the execute cycle
    if (executed == 0 || executed == LAST_DELAY - FIRST_DELAY + 1)
      oeiras_svd_tb.fail($sformatf("%s: %0d of %0d writes answered OK, so the sweep missed the execute cycle",
                                   what, executed, LAST_DELAY - FIRST_DELAY + 1));
  endtask

  // WRITE-BACK CUT BY A RESET
  // A reset next to the write-back leaves the seed entry either as loaded or
  // written back, never with one half of the write-back alone. The wedge
  // moves every tap, so a write-back changes both halves.
  task automatic writeback_cut();
    logic [255:0] loaded;
    logic [255:0] seed;
    bit           low_changed;
    bit           high_changed;
    int           kept;
    int           written;
    string        what;

    what = "write-back cut by a reset";
    loaded = oeiras_svd_tb.ring.unit_seed();
    kept = 0;
    written = 0;
    for (int edge_count = FIRST_EDGE; edge_count <= LAST_EDGE; edge_count++) begin
      oeiras_svd_tb.ring.write_seed(WEDGE_ZONE, loaded);
      oeiras_svd_tb.ring.write_register(CONTROL, ADAPTING_CONTROL);
      oeiras_svd_tb.channel.plain_wedge(WEDGE_ZONE, 200, 20);
      repeat (edge_count) @(posedge oeiras_svd_tb.clk_ch);
      one_cycle_ch_reset();
      oeiras_svd_tb.channel.idle(40);
      oeiras_svd_tb.ring.wait_ready();
      oeiras_svd_tb.ring.restore_directed_registers(DIRECTED_CONTROL);
      oeiras_svd_tb.ring.read_seed(WEDGE_ZONE, seed);
      low_changed = seed[127:0] !== loaded[127:0];
      high_changed = seed[255:128] !== loaded[255:128];
      if (!low_changed && !high_changed)
        kept++;
      else if (low_changed && high_changed)
        written++;
      else
        oeiras_svd_tb.fail($sformatf("%s: reset at edge %0d after the gate fall leaves seed %064h, half of it as loaded",
                                     what, edge_count, seed));
    end
    if (kept == 0 || written == 0)
      oeiras_svd_tb.fail($sformatf("%s: %0d seeds kept and %0d written back, so the sweep missed the write-back cycle",
                                   what, kept, written));
  endtask

  task automatic write_cuts();
    setup();
    og_write_cut(0);
    og_write_cut(1);
    writeback_cut();
  endtask

endmodule
