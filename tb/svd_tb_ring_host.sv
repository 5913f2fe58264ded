// Host end of the register ring, with the register and memory window accesses.
`timescale 1ns/1ps
module svd_tb_ring_host (
  input  logic       clk_ring,
  input  logic       rst_ring_n,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  // REGISTER MAP
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] NCO_STEP = 6'h02;
  localparam logic [5:0] FIELDS = 6'h03;
  localparam logic [5:0] MEM_ADDR = 6'h05;
  localparam logic [5:0] MEM_DATA_HI = 6'h06;
  localparam logic [5:0] MEM_WRITE = 6'h07;
  localparam logic [5:0] MEM_READ = 6'h08;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] NOT_READY = 8'd2;

  localparam int RESPONSE_TIMEOUT = 400;
  localparam int READY_TRIES = 200;

  bit armed = 1'b0;
  int taps = 5;

  initial begin
    ring_in_data = '0;
    ring_in_valid = 1'b0;
  end

  // RESPONSE RECEIVER
  logic [7:0]  queue_status [0:63];
  logic [63:0] queue_data [0:63];
  int queue_head = 0;
  int queue_tail = 0;
  int owed = 0;
  bit awaiting_read = 1'b0;

  bit          receiving = 1'b0;
  int          received_bytes;
  logic [7:0]  received_status;
  logic [63:0] received_data;
  int          reset_cycles = 0;
  int          reset_tail = 0;
  int          dropped_frames = 0;
  bit          byte_seen = 1'b0;
  logic [7:0]  held_byte;
  int          settle_cycles = 0;

  task automatic push(input logic [7:0] status, input logic [63:0] data);
    if (owed == 0) begin
      oeiras_svd_tb.fail($sformatf("ring: response frame with no request outstanding, status %02h", status));
    end else begin
      owed--;
      queue_status[queue_tail % 64] = status;
      queue_data[queue_tail % 64] = data;
      queue_tail++;
    end
  endtask

  // Outputs are sampled a quarter period after the rising edge. A ring reset
  // reaches the framing logic through its synchronizer, so bytes may still
  // appear in the first cycles of the reset. They are dropped with the frame.
  // Between frames ring_out_data keeps the last byte sent. The reset reaches
  // the transmitter through the synchronizer too, so the byte held is taken
  // again in the first cycles after the reset. The transmitter goes on for two
  // cycles after the pin falls, so a reset of one cycle can let two more bytes
  // of the dropped frame out after it ends. They are dropped as well.
  always begin
    @(posedge clk_ring);
    #2.5;
    if (!rst_ring_n) begin
      held_byte = ring_out_data;
      settle_cycles = 4;
      reset_tail = 2;
      reset_cycles++;
      if (receiving)
        dropped_frames++;
      receiving = 1'b0;
      if (armed && reset_cycles > 4 && ring_out_valid !== 1'b0)
        oeiras_svd_tb.fail("ring: ring_out_valid not low during rst_ring_n");
    end else begin
      reset_cycles = 0;
      if (armed && ring_out_valid === 1'bx)
        oeiras_svd_tb.fail("ring: ring_out_valid unknown after reset");
      if (ring_out_valid === 1'b1 || settle_cycles > 0) begin
        byte_seen = byte_seen || (ring_out_valid === 1'b1);
        held_byte = ring_out_data;
        if (settle_cycles > 0)
          settle_cycles--;
      end else if (byte_seen && ring_out_data !== held_byte) begin
        oeiras_svd_tb.fail($sformatf("ring: ring_out_data moved from %02h to %02h while ring_out_valid was low",
                                     held_byte, ring_out_data));
        held_byte = ring_out_data;
      end
      if (reset_tail > 0) begin
        reset_tail--;
      end else if (receiving) begin
        if (ring_out_valid !== 1'b1) begin
          oeiras_svd_tb.fail($sformatf("ring: response frame broken after %0d data bytes", received_bytes));
          receiving = 1'b0;
        end else begin
          received_data[8 * received_bytes +: 8] = ring_out_data;
          received_bytes++;
          if (received_bytes == 8) begin
            receiving = 1'b0;
            push(received_status, received_data);
          end
        end
      end else if (armed && ring_out_valid === 1'b1) begin
        received_status = ring_out_data;
        if (received_status[6:0] == OK[6:0] && awaiting_read) begin
          receiving = 1'b1;
          received_bytes = 0;
          received_data = '0;
        end else begin
          push(received_status, 64'd0);
        end
      end
    end
  end

  task automatic arm();
    armed = 1'b1;
  endtask

  // Forget requests whose responses a ring reset has dropped.
  task automatic forget_requests();
    owed = 0;
    queue_head = queue_tail;
  endtask

  function automatic int pending_responses();
    return queue_tail - queue_head;
  endfunction

  // FRAMES
  // With at_once set the caller stands a quarter period after an edge, and the
  // first byte is taken at the next edge.
  task automatic send_frame(input logic [7:0] command, input logic [63:0] data,
                            input int byte_count, input bit at_once);
    for (int index = 0; index < byte_count; index++) begin
      if (!(at_once && index == 0)) begin
        @(posedge clk_ring);
        #2.5;
      end
      ring_in_valid = 1'b1;
      ring_in_data = (index == 0) ? command : data[8 * (index - 1) +: 8];
    end
    @(posedge clk_ring);
    #2.5;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic send_request(input logic write, input logic [5:0] address,
                              input logic [63:0] data, input bit at_once);
    awaiting_read = !write;
    owed++;
    send_frame({write, 1'b0, address}, data, write ? 9 : 1, at_once);
  endtask

  task automatic wait_response(output logic [7:0] status, output logic [63:0] data);
    int waited;
    waited = 0;
    while (queue_head == queue_tail && waited < RESPONSE_TIMEOUT) begin
      @(posedge clk_ring);
      #3.0;
      waited++;
    end
    if (queue_head == queue_tail) begin
      // A ring that stops answering leaves nothing further to test.
      oeiras_svd_tb.fail($sformatf("ring: no response within %0d clk_ring cycles", RESPONSE_TIMEOUT));
      oeiras_svd_tb.verdict();
      owed = 0;
      status = 8'hFF;
      data = '0;
    end else begin
      status = queue_status[queue_head % 64];
      data = queue_data[queue_head % 64];
      queue_head++;
    end
  endtask

  task automatic request(input logic write, input logic [5:0] address, input logic [63:0] data,
                         output logic [7:0] status, output logic [63:0] read_data);
    send_request(write, address, data, 1'b0);
    wait_response(status, read_data);
  endtask

  // REGISTER ACCESS
  // NOT_READY is retried, since it follows every clk_ch reset for a while.
  task automatic access(input logic write, input logic [5:0] address, input logic [63:0] data,
                        output logic [7:0] status, output logic [63:0] read_data);
    int tries;
    tries = 0;
    do begin
      request(write, address, data, status, read_data);
      tries++;
    end while (status == NOT_READY && tries < READY_TRIES);
  endtask

  task automatic write_register(input logic [5:0] address, input logic [63:0] data);
    logic [7:0]  status;
    logic [63:0] read_data;
    access(1'b1, address, data, status, read_data);
    if (status != OK)
      oeiras_svd_tb.fail($sformatf("ring: write of register %02h gave status %02h, expected 00", address, status));
  endtask

  task automatic read_register(input logic [5:0] address, output logic [63:0] data);
    logic [7:0] status;
    access(1'b0, address, 64'd0, status, data);
    if (status != OK)
      oeiras_svd_tb.fail($sformatf("ring: read of register %02h gave status %02h, expected 00", address, status));
  endtask

  task automatic expect_register(input logic [5:0] address, input logic [63:0] expected, input string what);
    logic [63:0] data;
    read_register(address, data);
    if (data !== expected)
      oeiras_svd_tb.fail($sformatf("%s: register %02h reads %016h, expected %016h", what, address, data, expected));
  endtask

  task automatic expect_status(input logic write, input logic [5:0] address, input logic [63:0] data,
                               input logic [7:0] expected, input string what);
    logic [7:0]  status;
    logic [63:0] read_data;
    access(write, address, data, status, read_data);
    if (status != expected)
      oeiras_svd_tb.fail($sformatf("%s: %s of register %02h gave status %02h, expected %02h",
                                   what, write ? "write" : "read", address, status, expected));
  endtask

  // The ring answers NOT_READY until it has seen the clk_ch reset end.
  task automatic wait_ready();
    logic [7:0]  status;
    logic [63:0] data;
    access(1'b0, ID, 64'd0, status, data);
    if (status != OK) begin
      oeiras_svd_tb.fail($sformatf("ring: ID read after reset gave status %02h", status));
    end else if (data[63:8] != 56'h5356_0001_0000_00 || data[7:0] < 4 || data[7:0] > 7) begin
      oeiras_svd_tb.fail($sformatf("ring: ID reads %016h, expected 53560001000000TT with TT from 4 to 7", data));
    end else begin
      taps = data[7:0];
    end
  endtask

  // MEMORY WINDOWS
  task automatic write_memory(input logic [3:0] select, input logic [7:0] address,
                              input logic [127:0] word);
    write_register(MEM_ADDR, {52'd0, select, address});
    if (select >= 8)
      write_register(MEM_DATA_HI, word[127:64]);
    write_register(MEM_WRITE, word[63:0]);
  endtask

  task automatic read_memory(input logic [3:0] select, input logic [7:0] address,
                             output logic [127:0] word);
    logic [63:0] low;
    logic [63:0] high;
    write_register(MEM_ADDR, {52'd0, select, address});
    read_register(MEM_READ, low);
    high = '0;
    if (select >= 8)
      read_register(MEM_DATA_HI, high);
    word = {high, low};
  endtask

  function automatic logic [3:0] seed_select(input logic [8:0] zone, input bit high_half);
    return {2'b10, zone[8], high_half};
  endfunction

  task automatic write_seed(input logic [8:0] zone, input logic [255:0] seed);
    write_memory(seed_select(zone, 1'b0), zone[7:0], seed[127:0]);
    write_memory(seed_select(zone, 1'b1), zone[7:0], seed[255:128]);
  endtask

  task automatic read_seed(input logic [8:0] zone, output logic [255:0] seed);
    logic [127:0] low;
    logic [127:0] high;
    read_memory(seed_select(zone, 1'b0), zone[7:0], low);
    read_memory(seed_select(zone, 1'b1), zone[7:0], high);
    seed = {high, low};
  endtask

  task automatic write_offsets_gains(input logic [8:0] zone, input logic [63:0] word);
    write_memory({3'b010, zone[8]}, zone[7:0], {64'd0, word});
  endtask

  task automatic read_offsets_gains(input logic [8:0] zone, output logic [63:0] word);
    logic [127:0] full;
    read_memory({3'b010, zone[8]}, zone[7:0], full);
    word = full[63:0];
  endtask

  // DIRECTED SET-UP
  // Fields as the channel's servo frame expects them: preamble 64, mark window
  // 64, 16 track ID bits, bursts of 32 symbols, mark A5F0, slicer level 256.
  localparam logic [63:0] DIRECTED_FIELDS = 64'h0100_A5F0_030F_4040;
  localparam logic [63:0] UNITY_GAINS = {13'd0, 12'h400, 5'd0, 12'h400, 5'd0, 12'h400, 5'd0};

  task automatic restore_directed_registers(input logic [63:0] control);
    write_register(NCO_STEP, 64'h1_0000);
    write_register(FIELDS, DIRECTED_FIELDS);
    write_register(CONTROL, control);
  endtask

  // Tap 2 of phase 0 at 1.0, so a symbol is eight times its sample.
  task automatic load_directed_coefficients();
    for (int reader = 0; reader < 3; reader++)
      write_memory(reader[3:0], 8'd0, {64'd0, 64'h0000_0000_1000_0000});
  endtask

  function automatic logic [255:0] unit_seed();
    return 256'h100;
  endfunction

  task automatic prepare_zone(input logic [8:0] zone);
    write_offsets_gains(zone, UNITY_GAINS);
    write_seed(zone, unit_seed());
  endtask

endmodule
