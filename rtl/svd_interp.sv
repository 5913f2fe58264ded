// Six-tap fractional-delay interpolator with its coefficient SRAM and reader gain.
module svd_interp #(
  parameter logic [1:0] READER = 2'd0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         wedge_active,
  input  logic [6:0]   phase_index,          // phase register bits 15..9, edge 0
  input  logic [41:0]  window,               // edge 2
  input  logic         load_valid,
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
  localparam int ROWS = TAPS * DIGITS;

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
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_enable),
    .we      (ram_write),
    .addr    (ram_address),
    .wdata   (coef_host_write_data),
    .rdata   (ram_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      host_read_pending <= 1'b0;
    end else begin
      host_read_pending <= host_selected & ~coef_host_write;
    end
  end

  assign host_read_data = host_read_pending ? ram_data : 64'd0;

  // COEFFICIENTS AT EDGE 2
  logic [59:0] coefficient;

  always_ff @(posedge clk) begin
    coefficient <= ram_data[59:0];
  end

  // BOOTH PARTIAL PRODUCTS
  logic [WIDTH-1:0] rows [ROWS];

  // A negative multiple is taken as its complement, and the +1 that
  // completes it goes into a free low bit of the next row. The top rows'
  // +1 have no free bit and are counted and added at edge 4.
  logic [TAPS-1:0] last_negative;

  for (genvar tap = 0; tap < TAPS; tap++) begin : product
    logic signed [9:0]  multiplicand;
    logic [8:0]         recoded;          // x_j sign-extended, with a 0 below bit 0
    logic [DIGITS-1:0]  negative;

    assign multiplicand = coefficient[10 * tap +: 10];
    assign recoded = {window[7 * tap + 6], window[7 * tap +: 7], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
      logic [2:0]         triple;
      logic               one;
      logic               two;
      logic signed [10:0] multiple;
      logic signed [10:0] selected;

      assign triple = recoded[2 * digit +: 3];
      assign one = triple[1] ^ triple[0];
      assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      assign negative[digit] = triple[2] & ~(triple[1] & triple[0]);
      assign multiple = one ? 11'(multiplicand) : (two ? {multiplicand, 1'b0} : 11'sd0);
      assign selected = negative[digit] ? ~multiple : multiple;

      if (digit == 0) begin : first
        assign rows[DIGITS * tap + digit] = WIDTH'(selected);
      end else begin : later
        assign rows[DIGITS * tap + digit] = (WIDTH'(selected) << (2 * digit)) | (WIDTH'(negative[digit - 1]) << (2 * digit - 2));
      end
    end

    assign last_negative[tap] = negative[DIGITS - 1];
  end

  // PRODUCTS IN CARRY-SAVE FORM AT EDGE 3
  // The tree stops at four rows, and edge 4 finishes it.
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

  logic [2:0] negation_count;
  logic [2:0] negation_total;

  always_comb begin
    negation_total = 3'd0;
    for (int tap = 0; tap < TAPS; tap++) begin
      negation_total = negation_total + 3'(last_negative[tap]);
    end
  end

  always_ff @(posedge clk) begin
    product_rows <= tree_rows;
    negation_count <= negation_total;
  end

  // INTERPOLATED SAMPLE AT EDGE 4
  logic [WIDTH-1:0]   final_rows [5];
  logic [WIDTH-1:0]   final_pair [2];
  logic signed [13:0] total_shifted;
  logic signed [9:0]  interpolated;

  assign final_rows[0:3] = product_rows;

  // The counted negations sit at bit 6, beside the rounding constant of the shift by 5.
  assign final_rows[4] = WIDTH'({negation_count, 6'd16});

  svd_compressor_tree #(
    .ROWS  (5),
    .WIDTH (WIDTH)
  ) u_final_tree (
    .rows    (final_rows),
    .reduced (final_pair)
  );

  assign total_shifted = 14'((final_pair[0] + final_pair[1]) >> 5);

  always_ff @(posedge clk) begin
    if (total_shifted > 14'sd511) begin
      interpolated <= 10'sd511;
    end else if (total_shifted < -14'sd512) begin
      interpolated <= -10'sd512;
    end else begin
      interpolated <= total_shifted[9:0];
    end
  end

  // READER GAIN
  // The gain only changes at a seed load, so it is kept as its Booth digits.
  // Its top digit is never negative, as the gain is unsigned.
  localparam int GAIN_DIGITS = 7;
  localparam int GAIN_WIDTH = 24;

  logic [14:0]            gain_recoded;
  logic [GAIN_DIGITS-1:0] gain_one;
  logic [GAIN_DIGITS-1:0] gain_two;
  logic [GAIN_DIGITS-1:0] gain_negative;

  assign gain_recoded = {2'b00, load_gain, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      gain_one <= '0;
      gain_two <= '0;
      gain_negative <= '0;
    end else if (load_valid) begin
      for (int digit = 0; digit < GAIN_DIGITS; digit++) begin
        gain_one[digit] <= gain_recoded[2 * digit + 1] ^ gain_recoded[2 * digit];
        gain_two[digit] <= (gain_recoded[2 * digit + 2] & ~gain_recoded[2 * digit + 1] & ~gain_recoded[2 * digit]) | (~gain_recoded[2 * digit + 2] & gain_recoded[2 * digit + 1] & gain_recoded[2 * digit]);
        gain_negative[digit] <= gain_recoded[2 * digit + 2] & ~(gain_recoded[2 * digit + 1] & gain_recoded[2 * digit]);
      end
    end
  end

  // GAINED SAMPLE AT EDGE 5
  logic [GAIN_WIDTH-1:0] gain_rows [GAIN_DIGITS + 1];
  logic [GAIN_WIDTH-1:0] gain_pair [2];
  logic signed [13:0]    gained_shifted;

  for (genvar digit = 0; digit < GAIN_DIGITS; digit++) begin : gain_booth
    logic signed [10:0] multiple;
    logic signed [10:0] selected;

    assign multiple = gain_one[digit] ? 11'(interpolated) : (gain_two[digit] ? {interpolated, 1'b0} : 11'sd0);
    assign selected = gain_negative[digit] ? ~multiple : multiple;

    if (digit == 0) begin : first
      assign gain_rows[digit] = GAIN_WIDTH'(selected);
    end else begin : later
      assign gain_rows[digit] = (GAIN_WIDTH'(selected) << (2 * digit)) | (GAIN_WIDTH'(gain_negative[digit - 1]) << (2 * digit - 2));
    end
  end

  // Rounding constant of the shift by 10.
  assign gain_rows[GAIN_DIGITS] = GAIN_WIDTH'(512);

  svd_compressor_tree #(
    .ROWS  (GAIN_DIGITS + 1),
    .WIDTH (GAIN_WIDTH)
  ) u_gain_tree (
    .rows    (gain_rows),
    .reduced (gain_pair)
  );

  assign gained_shifted = 14'((gain_pair[0] + gain_pair[1]) >> 10);

  always_ff @(posedge clk) begin
    if (gained_shifted > 14'sd511) begin
      sample <= 10'sd511;
    end else if (gained_shifted < -14'sd512) begin
      sample <= -10'sd512;
    end else begin
      sample <= gained_shifted[9:0];
    end
  end

endmodule
