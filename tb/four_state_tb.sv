// Four-state run from power-up reset that requires every control output to be known.
`timescale 1ns/1ps
module four_state_tb;

  localparam int RESET_RING_CYCLES = 5;
  localparam int IDLE_CYCLES = 200;

  // CLOCKS
  logic clk_ch = 1'b0;
  logic clk_svc = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    #0.3;
    forever #0.5 clk_ch = ~clk_ch;
  end

  initial begin
    #0.7;
    forever #1.25 clk_svc = ~clk_svc;
  end

  initial begin
    #1.9;
    forever #5.0 clk_ring = ~clk_ring;
  end

  // DESIGN
  logic        rst_ch_n = 1'b0;
  logic        rst_svc_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [63:0] svc_data;
  logic        svc_valid;
  logic [15:0] scan_out;

  // Every input is idle: no samples, no wedge, no ring frame, no scan.
  oeiras_svd dut (
    .clk_ch          (clk_ch),
    .clk_svc         (clk_svc),
    .clk_ring        (clk_ring),
    .rst_ch_n        (rst_ch_n),
    .rst_svc_n       (rst_svc_n),
    .rst_ring_n      (rst_ring_n),
    .afe_sample      (21'd0),
    .afe_valid       (1'b0),
    .fmt_servo_gate  (1'b0),
    .fmt_wedge_start (1'b0),
    .fmt_zone        (9'd0),
    .ring_in_data    (8'd0),
    .ring_in_valid   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .svc_data        (svc_data),
    .svc_valid       (svc_valid),
    .svc_ready       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // RESETS
  // All three resets are held together for five clk_ring cycles, as at power-up, and
  // released together.
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ch_n = 1'b1;
    rst_svc_n = 1'b1;
    rst_ring_n = 1'b1;
  end

  // CHECKS
  // The control outputs are the two valids. ring_out_data, svc_data and, in functional
  // mode, scan_out are data that the valids qualify, and may hold unknowns until first used.
  int unknown_cycles = 0;

  task automatic report_unknown(input int cycle);
    if ($isunknown(svc_valid))
      $display("cycle %0d: svc_valid is %b", cycle, svc_valid);
    if ($isunknown(ring_out_valid))
      $display("cycle %0d: ring_out_valid is %b", cycle, ring_out_valid);
  endtask

  initial begin
    wait (rst_ch_n && rst_svc_n && rst_ring_n);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(negedge clk_ch);
      if ($isunknown({svc_valid, ring_out_valid})) begin
        if (unknown_cycles < 5)
          report_unknown(cycle);
        unknown_cycles++;
      end
    end

    $display("FIGURE four_state_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0) begin
      $error("a control output was unknown in %0d of %0d cycles after reset", unknown_cycles, IDLE_CYCLES);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #5000;
    $error("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
