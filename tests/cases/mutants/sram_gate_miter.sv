// SRAM wrapper gated in exactly its access cycles beside a copy whose gate opens in more cycles.
module sram_gate_miter #(
  parameter bit WIDE = 1,          // 1 for the 256x128 wrapper, 0 for the 256x64
  parameter bit MUTANT_COPY = 1    // 1 for the patched copy, 0 for the wrapper with a wider ce_next
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         ce_next,
  input  logic         wide_ce_next,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  input  logic [7:0]   watch_address
);

  localparam int WIDTH = WIDE ? 128 : 64;

  logic [WIDTH-1:0] exact_rdata;
  logic [WIDTH-1:0] other_rdata;
  logic [WIDTH-1:0] exact_word;
  logic [WIDTH-1:0] other_word;
  logic             exact_enable;
  logic             other_enable;

  // WRAPPERS
  if (WIDE) begin : g_wrappers
    svd_sram_256x128 exact (
      .clk (clk), .scan_en (scan_en), .ce (ce), .ce_next (ce_next),
      .we (we), .addr (addr), .wdata (wdata), .rdata (exact_rdata)
    );
    if (MUTANT_COPY) begin : g_other
      svd_sram_256x128_mutant other (
        .clk (clk), .scan_en (scan_en), .ce (ce), .ce_next (ce_next),
        .we (we), .addr (addr), .wdata (wdata), .rdata (other_rdata)
      );
      assign other_word = other.u_macro.mem[watch_address];
      assign other_enable = other.clock_enable;
    end else begin : g_other
      svd_sram_256x128 other (
        .clk (clk), .scan_en (scan_en), .ce (ce), .ce_next (wide_ce_next),
        .we (we), .addr (addr), .wdata (wdata), .rdata (other_rdata)
      );
      assign other_word = other.u_macro.mem[watch_address];
      assign other_enable = other.clock_enable;
    end
    assign exact_word = exact.u_macro.mem[watch_address];
    assign exact_enable = exact.clock_enable;
  end else begin : g_wrappers
    svd_sram_256x64 exact (
      .clk (clk), .scan_en (scan_en), .ce (ce), .ce_next (ce_next),
      .we (we), .addr (addr), .wdata (wdata[63:0]), .rdata (exact_rdata)
    );
    if (MUTANT_COPY) begin : g_other
      svd_sram_256x64_mutant other (
        .clk (clk), .scan_en (scan_en), .ce (ce), .ce_next (ce_next),
        .we (we), .addr (addr), .wdata (wdata[63:0]), .rdata (other_rdata)
      );
      assign other_word = other.u_macro.mem[watch_address];
      assign other_enable = other.clock_enable;
    end else begin : g_other
      svd_sram_256x64 other (
        .clk (clk), .scan_en (scan_en), .ce (ce), .ce_next (wide_ce_next),
        .we (we), .addr (addr), .wdata (wdata[63:0]), .rdata (other_rdata)
      );
      assign other_word = other.u_macro.mem[watch_address];
      assign other_enable = other.clock_enable;
    end
    assign exact_word = exact.u_macro.mem[watch_address];
    assign exact_enable = exact.clock_enable;
  end

  // CONTRACT
  // The exact wrapper's gate is open in exactly the cycles with ce, which its own assertion
  // checks in every simulation. The wider copy must at least be open in those cycles.
  always_comb begin
    if (!scan_en) begin
      exact_contract: assume (exact_enable == ce);
    end
    if (!MUTANT_COPY && !scan_en && ce) begin
      wider_contract: assume (other_enable);
    end
  end

  // POWER-UP AND WATCHED WORD
  // The arrays have no reset, so both copies start with the same words. From the first edge on
  // one address, free but fixed, stands for every address.
  logic       powered_up = 1'b0;
  logic [7:0] watch_held;

  always_ff @(posedge clk) begin
    powered_up <= 1'b1;
    watch_held <= watch_address;
  end

  always_comb begin
    if (!powered_up) begin
      same_power_up: assume (other_word == exact_word);
    end else begin
      watch_fixed: assume (watch_address == watch_held);
    end
  end

  // LAST READ
  // rdata is compared while the last access of both copies was at the watched address.
  logic       accessed = 1'b0;
  logic [7:0] last_address;

  always_ff @(posedge clk) begin
    if (ce & ~scan_en) begin
      accessed <= 1'b1;
      last_address <= addr;
    end
  end

  // COMPARISON
  always_comb begin
    access_after_power_up: assert (powered_up || !accessed);
    word_equal: assert (other_word == exact_word);
    if (!accessed || last_address == watch_address) begin
      rdata_equal: assert (other_rdata == exact_rdata);
    end
  end

endmodule
