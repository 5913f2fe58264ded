// Self-checking top-level testbench of the servo demodulator.
`timescale 1ns/1ps
module oeiras_svd_tb;

  // CLOCKS
  real period_ns;

  logic clk_ch = 1'b0;
  logic clk_svc = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #0.3;
    forever #(period_ns / 2.0) clk_ch = ~clk_ch;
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
  logic [20:0] afe_sample;
  logic        afe_valid;
  logic        fmt_servo_gate;
  logic        fmt_wedge_start;
  logic [8:0]  fmt_zone;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [63:0] svc_data;
  logic        svc_valid;
  logic        svc_ready;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  oeiras_svd dut (
    .clk_ch          (clk_ch),
    .clk_svc         (clk_svc),
    .clk_ring        (clk_ring),
    .rst_ch_n        (rst_ch_n),
    .rst_svc_n       (rst_svc_n),
    .rst_ring_n      (rst_ring_n),
    .afe_sample      (afe_sample),
    .afe_valid       (afe_valid),
    .fmt_servo_gate  (fmt_servo_gate),
    .fmt_wedge_start (fmt_wedge_start),
    .fmt_zone        (fmt_zone),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .svc_data        (svc_data),
    .svc_valid       (svc_valid),
    .svc_ready       (svc_ready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH PARTS
  svd_tb_channel channel (
    .clk_ch          (clk_ch),
    .afe_sample      (afe_sample),
    .afe_valid       (afe_valid),
    .fmt_servo_gate  (fmt_servo_gate),
    .fmt_wedge_start (fmt_wedge_start),
    .fmt_zone        (fmt_zone)
  );

  svd_tb_ring_host ring (
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid)
  );

  svd_tb_servo servo (
    .clk_svc   (clk_svc),
    .rst_svc_n (rst_svc_n),
    .svc_data  (svc_data),
    .svc_valid (svc_valid),
    .svc_ready (svc_ready)
  );

  svd_tb_case_player player ();

  svd_tb_reset_runs reset_runs ();

  svd_tb_contention_runs contention_runs ();

  svd_tb_write_cut_runs write_cut_runs ();

  // VERDICT
  int failures = 0;
  bit finished = 1'b0;
  real deadline_ns = 200000.0;

  task automatic fail(input string message);
    failures++;
    $error("%s", message);
  endtask

  task automatic extend_deadline(input real more_ns);
    deadline_ns = $realtime + more_ns;
  endtask

  task automatic verdict();
    if (failures == 0 && finished)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The watchdog ends a run whose own bounded waits did not catch a hang.
  initial begin
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        verdict();
      end
    end
  end

  // RESETS
  task automatic power_up();
    rst_ch_n = 1'b0;
    rst_svc_n = 1'b0;
    rst_ring_n = 1'b0;
    #63.55;
    rst_ch_n = 1'b1;
    rst_svc_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring.arm();
    servo.arm();
    ring.wait_ready();
  endtask

  task automatic pulse_ch_reset(input real width_ns);
    rst_ch_n = 1'b0;
    #(width_ns);
    rst_ch_n = 1'b1;
  endtask

  task automatic set_svc_reset(input logic level);
    rst_svc_n = level;
  endtask

  task automatic set_ring_reset(input logic level);
    rst_ring_n = level;
  endtask

  task automatic set_ch_reset(input logic level);
    rst_ch_n = level;
  endtask

  // RUNS
  initial begin
    string test;
    string case_name;

    if (!$value$plusargs("test=%s", test))
      test = "smoke";
    $display("run %s, clk_ch period %0.3f ns", test, period_ns);
    power_up();

    if ($value$plusargs("case=%s", case_name)) begin
      player.play(case_name, test == "workload");

      // Follow-on cases, each from a power-up as the model starts
      if (test == "short_wedges") begin
        power_up();
        player.play("loop_limits", 1'b0);
      end
      if (test == "bursts") begin
        power_up();
        player.play("windows", 1'b0);
      end
      if (test == "two_reader") begin
        power_up();
        player.play("power_up", 1'b0);
      end
      if (test == "backpressure") begin
        power_up();
        player.play("empty_search", 1'b0);
        power_up();
        write_cut_runs.write_cuts();
      end
    end else if (test == "reset_ch") begin
      reset_runs.reset_ch();
    end else if (test == "reset_svc") begin
      reset_runs.reset_svc();
    end else if (test == "reset_ring") begin
      reset_runs.reset_ring();
    end else if (test == "contention") begin
      contention_runs.contention();
    end else if (test == "smoke") begin
      contention_runs.smoke();
    end else begin
      fail($sformatf("unknown run %s", test));
    end

    finished = 1'b1;
    verdict();
  end

endmodule
