// Six-tap fractional-delay interpolator with its coefficient SRAM and reader gain.
module svd_interp #(
  parameter logic [1:0] READER = 2'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wedge_active,
  input  logic         wedge_active_next,
  input  logic [6:0]   phase_index,          // phase register bits 15..9, edge 0
  input  logic [77:0]  window,               // edge 2, Booth selects of x_j
  input  logic [3:0]   slot_present,         // a slot at edges 0 to 3
  input  logic         load_valid,
  input  logic         load_valid_next,
  input  logic [11:0]  load_gain,
  input  logic         coef_host_request,
  input  logic         coef_host_write,
  input  logic [1:0]   coef_host_select,
  input  logic [6:0]   coef_host_address,
  input  logic [63:0]  coef_host_write_data,
  output logic [63:0]  host_read_data,       // 0 unless this SRAM was read in the previous cycle
  output logic [9:0]   sample                // u, edge 5
);

  localparam int TAPS = 6;
  localparam int DIGITS = 4;
  localparam int WIDTH = 19;
  localparam int ROWS = TAPS * DIGITS + 1;

  // COEFFICIENT SRAM
  logic        host_selected;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_data;
  logic        host_read_pending;

  assign host_selected = coef_host_request & (coef_host_select == READER);
  assign ram_enable = wedge_active | host_selected;
  assign ram_write = host_selected & coef_host_write;
  assign ram_address = host_selected ? coef_host_address : phase_index;

  svd_sram_128x64 u_coef_ram (
    .clk          (clk),
    .scan_en      (scan_en),
    .ce           (ram_enable),
    .ce_next      (wedge_active_next),
    .ce_unplanned (host_selected),
    .we           (ram_write),
    .addr         (ram_address),
    .wdata        (coef_host_write_data),
    .rdata        (ram_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      host_read_pending <= 1'b0;
    end else begin
      host_read_pending <= host_selected & ~coef_host_write;
    end
  end

  assign host_read_data = host_read_pending ? ram_data : 64'd0;

  // PIPELINE CLOCK
  // The registers of edges 2 to 5 run from the first slot's edge 2 through
  // the last slot's edge 5, since only the slots of a wedge read them.
  logic pipeline_open;
  logic pipeline_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipeline_open <= 1'b0;
    end else begin
      pipeline_open <= |slot_present;
    end
  end

  svd_clock_gate u_pipeline_gate (
    .clk       (clk),
    .enable    (pipeline_open),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clk)
  );

  // COEFFICIENTS AT EDGE 2
  logic [59:0] coefficient;

  always_ff @(posedge pipeline_clk) begin
    coefficient <= ram_data[59:0];
  end

  // BOOTH PARTIAL PRODUCTS
  // Each row has its sign bit inverted, and the -2^top of all rows sits in
  // one constant with the rounding 16. A negative multiple is a complement,
  // and its +1 goes into a free low bit of the next row. The top digits have
  // no such bit, so their +1 are counted into the constant row.
  localparam logic [WIDTH-1:0] PRODUCT_CONSTANT = WIDTH'(16 - TAPS * ((1 << 10) + (1 << 12) + (1 << 14) + (1 << 15)));

  logic [WIDTH-1:0] rows [ROWS];
  logic [TAPS-1:0]  last_negative;
  logic [2:0]       negation_total;

  for (genvar tap = 0; tap < TAPS; tap++) begin : product
    logic [9:0]        multiplicand;
    logic [10:0]       once;
    logic [10:0]       twice;
    logic [13:0]       select;
    logic [DIGITS-2:0] negative;

    assign multiplicand = coefficient[10 * tap +: 10];
    assign once = {multiplicand[9], multiplicand};
    assign twice = {multiplicand, 1'b0};
    // Digit 0 has no +2 select
    assign select = {window[13 * tap + 3 +: 10], window[13 * tap + 1 +: 2], 1'b0, window[13 * tap]};

    for (genvar digit = 0; digit < DIGITS - 1; digit++) begin : booth
      logic [10:0] multiple;

      assign multiple = ({11{select[4 * digit]}} & once) | ({11{select[4 * digit + 1]}} & twice) | ({11{select[4 * digit + 2]}} & ~once) | ({11{select[4 * digit + 3]}} & ~twice);
      assign negative[digit] = select[4 * digit + 2] | select[4 * digit + 3];

      if (digit == 0) begin : first
        assign rows[DIGITS * tap] = WIDTH'({~multiple[10], multiple[9:0]});
      end else begin : later
        assign rows[DIGITS * tap + digit] = (WIDTH'({~multiple[10], multiple[9:0]}) << (2 * digit)) | (WIDTH'(negative[digit - 1]) << (2 * digit - 2));
      end
    end

    // Top digit
    logic [9:0] top_multiple;

    assign top_multiple = ({10{select[12]}} & multiplicand) | ({10{select[13]}} & ~multiplicand);
    assign rows[DIGITS * tap + DIGITS - 1] = (WIDTH'({~top_multiple[9], top_multiple[8:0]}) << 6) | (WIDTH'(negative[DIGITS - 2]) << 4);
    assign last_negative[tap] = select[13];
  end

  always_comb begin
    negation_total = 3'd0;
    for (int tap = 0; tap < TAPS; tap++) begin
      negation_total = negation_total + 3'(last_negative[tap]);
    end
  end

  // The count sits at bit 6, clear of the constant's bits 4, 11, 16 and 17.
  assign rows[ROWS - 1] = PRODUCT_CONSTANT | (WIDTH'(negation_total) << 6);

  // PRODUCTS IN CARRY-SAVE FORM AT EDGE 3
  logic [WIDTH-1:0] tree_rows [4];
  logic [WIDTH-1:0] product_rows [4];

  svd_compressor_tree #(
    .ROWS    (ROWS),
    .WIDTH   (WIDTH),
    .OUTPUTS (4)
  ) u_tree (
    .rows    (rows),
    .reduced (tree_rows)
  );

  always_ff @(posedge pipeline_clk) begin
    product_rows <= tree_rows;
  end

  // INTERPOLATED SAMPLE
  // The upper bits from 14 are added for both values of their carry in, so
  // that the lower carry only selects.
  logic [WIDTH-1:0] final_pair [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0]      lower_sum;            // bits 4..0 only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic             lower_carry;
  logic [4:0]       upper_plain;
  logic [4:0]       upper_carried;
  logic             overflow_plain;
  logic             overflow_carried;
  logic [9:0]       unsaturated;

  svd_compressor_tree #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_final_tree (
    .rows    (product_rows),
    .reduced (final_pair)
  );

  svd_carry_select_adder #(
    .WIDTH (14)
  ) u_lower_adder (
    .first  (final_pair[0][13:0]),
    .second (final_pair[1][13:0]),
    .sum    (lower_sum),
    .carry  (lower_carry)
  );

  assign upper_plain = final_pair[0][18:14] + final_pair[1][18:14];
  assign upper_carried = final_pair[0][18:14] + final_pair[1][18:14] + 5'd1;
  assign overflow_plain = ~((&upper_plain) | ~(|upper_plain));
  assign overflow_carried = ~((&upper_carried) | ~(|upper_carried));
  assign unsaturated = {lower_carry ? upper_carried[0] : upper_plain[0], lower_sum[13:5]};

  // The saturation of y is applied at edge 5, where a saturated y gives a
  // sample that depends on the gain alone.
  logic y_overflow;
  logic y_negative;

  always_ff @(posedge pipeline_clk) begin
    y_overflow <= lower_carry ? overflow_carried : overflow_plain;
    y_negative <= lower_carry ? upper_carried[4] : upper_plain[4];
  end

  // BOOTH SELECTS OF Y AT EDGE 4
  // Radix 8 keeps the gain stage at four rows. Digit 3 is only -1, 0 or +1.
  localparam int GAIN_DIGITS = 4;

  logic [9:0] unsaturated_extended;      // bits 8..0, with a 0 below bit 0
  logic [7:0] gain_selects [GAIN_DIGITS - 1];    // +1, +2, +3, +4, -1, -2, -3, -4
  logic [1:0] top_selects;                       // +1, -1
  logic [7:0] interpolated [GAIN_DIGITS - 1];    // y as Booth selects, edge 4
  logic [1:0] interpolated_top;

  assign unsaturated_extended = {unsaturated[8:0], 1'b0};

  for (genvar digit = 0; digit < GAIN_DIGITS - 1; digit++) begin : y_booth
    logic       upper;
    logic [4:0] weight;                   // one-hot, 2 * b[3i+1] + b[3i] + b[3i-1]

    assign upper = unsaturated_extended[3 * digit + 3];
    assign weight[0] = ~unsaturated_extended[3 * digit + 2] & ~unsaturated_extended[3 * digit + 1] & ~unsaturated_extended[3 * digit];
    assign weight[1] = ~unsaturated_extended[3 * digit + 2] & (unsaturated_extended[3 * digit + 1] ^ unsaturated_extended[3 * digit]);
    assign weight[2] = (~unsaturated_extended[3 * digit + 2] & unsaturated_extended[3 * digit + 1] & unsaturated_extended[3 * digit]) | (unsaturated_extended[3 * digit + 2] & ~unsaturated_extended[3 * digit + 1] & ~unsaturated_extended[3 * digit]);
    assign weight[3] = unsaturated_extended[3 * digit + 2] & (unsaturated_extended[3 * digit + 1] ^ unsaturated_extended[3 * digit]);
    assign weight[4] = unsaturated_extended[3 * digit + 2] & unsaturated_extended[3 * digit + 1] & unsaturated_extended[3 * digit];
    assign gain_selects[digit][3:0] = {4{~upper}} & weight[4:1];
    assign gain_selects[digit][7:4] = {4{upper}} & {weight[0], weight[1], weight[2], weight[3]};
  end

  assign top_selects[0] = ~unsaturated[9] & unsaturated[8];
  assign top_selects[1] = unsaturated[9] & ~unsaturated[8];

  always_ff @(posedge pipeline_clk) begin
    interpolated <= gain_selects;
    interpolated_top <= top_selects;
  end

  // READER GAIN
  // The gain changes only at a seed load, so its odd multiples are loaded
  // beside it.
  logic [11:0] gain;
  logic [12:0] gain_negated;
  logic [13:0] gain_triple;
  logic [14:0] gain_triple_negated;
  logic        gain_load;
  logic        gain_clk;

  // The gain's clock runs for a load and for the reset, from a copy of load_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      gain_load <= 1'b0;
    end else begin
      gain_load <= load_valid_next;
    end
  end

  svd_clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (gain_load | rst),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (rst) begin
      gain <= 12'd0;
      gain_negated <= 13'd0;
      gain_triple <= 14'd0;
      gain_triple_negated <= 15'd0;
    end else if (load_valid) begin
      gain <= load_gain;
      gain_negated <= -{1'b0, load_gain};
      gain_triple <= {2'b00, load_gain} + {1'b0, load_gain, 1'b0};
      gain_triple_negated <= -({3'b000, load_gain} + {2'b00, load_gain, 1'b0});
    end
  end

  // GAINED SAMPLE AT EDGE 5
  // The rounding 512 fills free low bits of rows 1 and 3, as 1 and 511.
  localparam int GAIN_WIDTH = 22;

  logic [14:0]           multiples [8];
  logic [14:0]           digit_values [GAIN_DIGITS - 1];
  logic [12:0]           top_value;
  logic [GAIN_WIDTH-1:0] gain_rows [GAIN_DIGITS];
  logic [GAIN_WIDTH-1:0] gain_pair [2];

  assign multiples[0] = {3'b000, gain};
  assign multiples[1] = {2'b00, gain, 1'b0};
  assign multiples[2] = {1'b0, gain_triple};
  assign multiples[3] = {1'b0, gain, 2'b00};
  assign multiples[4] = {{2{gain_negated[12]}}, gain_negated};
  assign multiples[5] = {gain_negated[12], gain_negated, 1'b0};
  assign multiples[6] = gain_triple_negated;
  assign multiples[7] = {gain_negated, 2'b00};

  always_comb begin
    for (int digit = 0; digit < GAIN_DIGITS - 1; digit++) begin
      digit_values[digit] = 15'd0;
      for (int multiple = 0; multiple < 8; multiple++) begin
        digit_values[digit] = digit_values[digit] | ({15{interpolated[digit][multiple]}} & multiples[multiple]);
      end
    end
    top_value = ({13{interpolated_top[0]}} & {1'b0, gain}) | ({13{interpolated_top[1]}} & gain_negated);
  end

  assign gain_rows[0] = GAIN_WIDTH'($signed(digit_values[0]));
  assign gain_rows[1] = (GAIN_WIDTH'($signed(digit_values[1])) << 3) | GAIN_WIDTH'(1);
  assign gain_rows[2] = GAIN_WIDTH'($signed(digit_values[2])) << 6;
  assign gain_rows[3] = (GAIN_WIDTH'($signed(top_value)) << 9) | GAIN_WIDTH'(511);

  svd_compressor_tree #(
    .ROWS  (GAIN_DIGITS),
    .WIDTH (GAIN_WIDTH)
  ) u_gain_tree (
    .rows    (gain_rows),
    .reduced (gain_pair)
  );

  // The sample is formed for both values of the carry into bit 19, so that
  // the carry only selects.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] gained_lower;              // bits 9..0 only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic        gained_carry;
  logic [2:0]  gained_plain;
  logic [2:0]  gained_carried;
  logic [9:0]  sample_plain;
  logic [9:0]  sample_carried;

  svd_carry_select_adder #(
    .WIDTH (19)
  ) u_gained_adder (
    .first  (gain_pair[0][18:0]),
    .second (gain_pair[1][18:0]),
    .sum    (gained_lower),
    .carry  (gained_carry)
  );

  assign gained_plain = gain_pair[0][21:19] + gain_pair[1][21:19];
  assign gained_carried = gain_pair[0][21:19] + gain_pair[1][21:19] + 3'd1;

  // SATURATED Y
  // sat((511 * gain + 512) >>> 10) and sat((-512 * gain + 512) >>> 10)
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0] high_product;              // bits 9..0 are rounded off
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] high_scaled;
  logic [9:0]  clamp_high;
  logic [9:0]  clamp_low;

  assign high_product = {1'b0, gain, 9'd0} - {10'd0, gain} + 22'd512;
  assign high_scaled = high_product[21:10];
  assign clamp_high = (high_scaled > 12'd511) ? 10'd511 : high_scaled[9:0];
  assign clamp_low = (gain[11:1] > 11'd512) ? 10'h200 : 10'(-{1'b0, gain[11:1]});

  // Saturation
  function automatic logic [9:0] gained(input logic [2:0] upper, input logic [8:0] lower);
    if ((&upper) | ~(|upper)) begin
      return {upper[0], lower};
    end else if (upper[2]) begin
      return 10'h200;
    end else begin
      return 10'h1FF;
    end
  endfunction

  assign sample_plain = y_overflow ? (y_negative ? clamp_low : clamp_high) : gained(gained_plain, gained_lower[18:10]);
  assign sample_carried = y_overflow ? (y_negative ? clamp_low : clamp_high) : gained(gained_carried, gained_lower[18:10]);

  always_ff @(posedge pipeline_clk) begin
    sample <= gained_carry ? sample_carried : sample_plain;
  end

endmodule
