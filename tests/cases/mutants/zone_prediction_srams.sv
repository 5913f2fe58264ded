// Read-data stand-ins for the zone SRAM macros, in which every read returns a free word.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] read_word;   // left undriven, so that the miter's script makes it free

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
    end
  end

endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] read_word;   // left undriven, so that the miter's script makes it free

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
    end
  end

endmodule
