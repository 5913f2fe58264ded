// Commit timer behind a clock gate that also opens for the reset, and a gated SRAM.
module gate_resets_good (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [6:0]  address,
  output logic [5:0]  timer,
  output logic [63:0] word
);

  logic rst;
  logic busy;
  logic timer_clk;
  logic memory_clk;

  svd_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (rst)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (timer == 6'd59) begin
      busy <= 1'b0;
    end
  end

  // TIMER
  svd_clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (busy | start | rst),
    .scan_en   (scan_en),
    .gated_clk (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (rst | start) begin
      timer <= 6'd0;
    end else begin
      timer <= timer + 6'd1;
    end
  end

  // SRAM
  svd_clock_gate u_memory_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (memory_clk)
  );

  fakeram7_128x64 u_memory (
    .clk     (memory_clk),
    .ce_in   (start & ~scan_en),
    .we_in   (1'b0),
    .addr_in (address),
    .wd_in   (64'd0),
    .rd_out  (word)
  );

endmodule
