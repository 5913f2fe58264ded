// Wrapper of the 128x64 SRAM macro.
module svd_sram_128x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  logic chip_enable;

  // Shift must not disturb the array, so scan_en blocks every access.
  assign chip_enable = ce & ~scan_en;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
