// Shifts a pseudo-random pattern through each scan chain of a stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA_CYCLES = 128;
  localparam real PERIOD_NS = 10.0;

  // SCAN CLOCK
  // The tester applies scan_clk at all three clock ports, with the resets held inactive.
  logic scan_clk = 1'b0;

  initial begin
    #(PERIOD_NS / 2.0);
    forever #(PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [63:0] svc_data;
  logic        svc_valid;

  oeiras_svd dut (
    .clk_ch          (scan_clk),
    .clk_svc         (scan_clk),
    .clk_ring        (scan_clk),
    .rst_ch_n        (1'b1),
    .rst_svc_n       (1'b1),
    .rst_ring_n      (1'b1),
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
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CHAIN LIST
  // One line a chain from the stitch step: index, group, length, first and last flop.
  int length [CHAINS];
  int longest = 0;
  int total_flops = 0;

  task automatic read_chains();
    string path;
    string group;
    string first;
    string last;
    int file;
    int index;
    int count;
    bit seen [CHAINS];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains= file given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %s %d %s %s", index, group, count, first, last) != 5)
        $fatal(1, "%s: line %0d is not a chain", path, line + 1);
      if (index < 0 || index >= CHAINS || seen[index] || count < 1)
        $fatal(1, "%s: line %0d gives chain %0d with %0d flops", path, line + 1, index, count);
      seen[index] = 1'b1;
      length[index] = count;
      total_flops += count;
      if (count > longest)
        longest = count;
    end
    if ($fscanf(file, "%d", index) == 1)
      $fatal(1, "%s holds more than %0d chains", path, CHAINS);
    $fclose(file);
  endtask

  // PATTERN
  // Each chain gets its own sequence from a 32-bit LFSR, so a chain of the wrong length, or two
  // chains joined, shows as a mismatch.
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;

  task automatic make_patterns();
    logic [31:0] state;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1d87_2b41 ^ (32'(chain + 1) * 32'h9e37_79b9);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // CHECKS
  // ASAP7's scan flops have only QN, so every flop inverts: after a chain of n flops, the bit
  // shifted in at cycle t leaves at cycle t + n - 1, inverted when n is odd.
  function automatic int mismatches(int chain, int lag, bit invert);
    int count = 0;
    for (int cycle = lag - 1; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - lag + 1] ^ invert))
        count++;
    end
    return count;
  endfunction

  int broken = 0;

  initial begin
    read_chains();
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES)
      $fatal(1, "a chain of %0d flops is longer than the bench allows", longest);
    make_patterns();

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge scan_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle] = scan_out[chain];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int found;

      errors = mismatches(chain, length[chain], length[chain] % 2);
      if (errors == 0) begin
        $display("chain %0d: %0d flops shift", chain, length[chain]);
        continue;
      end

      broken++;
      found = 0;
      for (int lag = 1; lag <= longest + EXTRA_CYCLES / 2 && found == 0; lag++) begin
        if (mismatches(chain, lag, lag % 2) == 0)
          found = lag;
        else if (mismatches(chain, lag, !(lag % 2)) == 0)
          found = -lag;
      end
      if (found > 0)
        $display("chain %0d: broken, %0d bits wrong, shifts as %0d flops against %0d listed", chain, errors, found, length[chain]);
      else if (found < 0)
        $display("chain %0d: broken, %0d bits wrong, shifts as %0d flops with an extra inversion", chain, errors, -found);
      else
        $display("chain %0d: broken, %0d bits wrong, no chain length fits", chain, errors);
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_chain_flops %0d", total_flops);
    $display("FIGURE scan_chains_broken %0d", broken);
    if (broken != 0) begin
      $error("%0d of %0d chains do not shift", broken, CHAINS);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (MAX_CYCLES + 10));
    $error("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
