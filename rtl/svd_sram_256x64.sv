// Wrapper of the 256x64 SRAM macro, with its clock gate.
module svd_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         ce_next,           // ce of the next cycle
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic chip_enable;

  // Shift must not disturb the array, so scan_en blocks every access.
  assign chip_enable = ce & ~scan_en;

  // CLOCK GATE
  // The macro is clocked in exactly the cycles with ce high. The gate heads the macro's clock
  // branch near the root, so its enable comes from a register beside it, loaded a cycle ahead.
  logic clock_enable_ahead;
  logic clock_enable;
  logic macro_clk;

  always_ff @(posedge clk) begin
    clock_enable_ahead <= ce_next;
  end

  assign clock_enable = clock_enable_ahead;

  svd_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (scan_en) !$past(scan_en) && !$isunknown(ce) |-> clock_enable == ce);

endmodule
