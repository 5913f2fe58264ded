// Commit timer behind a clock gate whose enable lacks the reset.
module gate_resets_bad (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  output logic [5:0] timer
);

  logic rst;
  logic busy;
  logic timer_clk;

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
    .enable    (busy | start),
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

endmodule
