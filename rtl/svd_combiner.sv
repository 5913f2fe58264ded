// Joint sign-error LMS equalizer across the readers, with slicer and error.
module svd_combiner #(
  parameter int LMS_TAPS = 5
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [29:0]                samples,            // u of readers 0..2, edge 5
  input  logic                       symbol_valid5,
  input  logic                       symbol_valid8,
  input  logic [1:0]                 symbol_tag9,
  input  logic                       adapt_field8,
  input  logic                       cfg_two_reader,
  input  logic                       cfg_adapt_enable,
  input  logic [3:0]                 cfg_mu_shift,
  input  logic [2:0]                 cfg_main_tap,
  input  logic [11:0]                cfg_slicer_level,
  input  logic                       load_valid,
  input  logic [1:0]                 load_tag,
  input  logic [3*LMS_TAPS*12-1:0]   load_seeds,
  output logic [1:0]                 taps_tag,
  output logic [3*LMS_TAPS*12-1:0]   coefficients,
  output logic                       decision8,
  output logic [11:0]                equalized8,         // z, edge 8
  output logic [29:0]                samples7,           // u of readers 0..2, edge 7
  output logic [2:0]                 error_negative8,    // one copy for each timing loop
  output logic [2:0]                 slope_positive8,
  output logic [2:0]                 slope_negative8,
  output logic [2:0]                 main_tap_negative,
  output logic                       tap_saturated10     // a tap update of the symbol now at edge 10 saturated
);

  localparam int READERS = 3;
  localparam int WIDTH = 26;
  localparam int ROWS = LMS_TAPS * 5;

  // TAPS' TAG
  always_ff @(posedge clk) begin
    if (rst) begin
      taps_tag <= 2'd0;
    end else if (load_valid) begin
      taps_tag <= load_tag;
    end
  end

  // SAMPLE COPIES AT EDGES 6 TO 8
  logic [29:0] samples6;
  logic [29:0] delayed_samples8;

  always_ff @(posedge clk) begin
    samples6 <= samples;
    samples7 <= samples6;
    delayed_samples8 <= samples7;
  end

  // SLICER AND ERROR COPIES AT EDGE 8
  logic signed [11:0] equalized7;
  logic [2:0]         error_negative_taps;
  logic               error_negative;

  always_comb begin
    if (equalized7 >= 0) begin
      error_negative = 13'(equalized7) > $signed({1'b0, cfg_slicer_level});
    end else begin
      error_negative = -13'(equalized7) < $signed({1'b0, cfg_slicer_level});
    end
  end

  // The error sign fans out to every tap and to the three timing loops, so
  // it is registered in one copy per reader for each.
  always_ff @(posedge clk) begin
    decision8 <= equalized7 >= 0;
    equalized8 <= equalized7;
    error_negative8 <= {3{error_negative}};
    error_negative_taps <= {3{error_negative}};
  end

  // MAIN TAP
  // The main tap is decoded into a register, off the timing error's path.
  // The control register is written only between wedges.
  logic [LMS_TAPS-2:1] main_tap_select;

  always_ff @(posedge clk) begin
    for (int tap = 1; tap < LMS_TAPS - 1; tap++) begin
      main_tap_select[tap] <= 32'(cfg_main_tap) == tap;
    end
  end

  // READERS
  localparam int PARTS = 4;              // carry-save rows of each reader at edge 6

  logic [WIDTH-1:0] reader_rows [READERS][PARTS];
  logic [READERS-1:0] reader_saturated;
  logic [LMS_TAPS-1:0] reader_last_negative [READERS];

  for (genvar reader = 0; reader < READERS; reader++) begin : lane
    localparam bit OPTIONAL = reader == READERS - 1;

    logic               reader_active;
    logic signed [9:0]  vector [LMS_TAPS];
    logic signed [9:0]  delayed_vector [LMS_TAPS];
    logic signed [9:0]  tap_line [1:LMS_TAPS-1];
    logic signed [9:0]  delayed_tap_line [1:LMS_TAPS-1];
    logic [WIDTH-1:0]   rows [ROWS];
    logic [WIDTH-1:0]   tree_rows [PARTS];
    logic [LMS_TAPS-1:0] saturated;
    logic [11:0]        coefficient [LMS_TAPS];
    logic               update9;
    logic [3:0]         mu_shift;
    logic               apply;
    logic               accumulator_clk;

    assign reader_active = !(OPTIONAL && cfg_two_reader);

    // Tap lines
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int tap = 1; tap < LMS_TAPS; tap++) begin
          tap_line[tap] <= 10'sd0;
          delayed_tap_line[tap] <= 10'sd0;
        end
      end else begin
        if (symbol_valid5) begin
          tap_line[1] <= samples[10 * reader +: 10];
          for (int tap = 2; tap < LMS_TAPS; tap++) begin
            tap_line[tap] <= tap_line[tap - 1];
          end
        end
        if (symbol_valid8) begin
          delayed_tap_line[1] <= delayed_samples8[10 * reader +: 10];
          for (int tap = 2; tap < LMS_TAPS; tap++) begin
            delayed_tap_line[tap] <= delayed_tap_line[tap - 1];
          end
        end
      end
    end

    assign vector[0] = samples[10 * reader +: 10];
    assign delayed_vector[0] = delayed_samples8[10 * reader +: 10];

    for (genvar tap = 1; tap < LMS_TAPS; tap++) begin : line_taps
      assign vector[tap] = tap_line[tap];
      assign delayed_vector[tap] = delayed_tap_line[tap];
    end

    // The step shift is copied into each reader, close to its taps.
    always_ff @(posedge clk) begin
      mu_shift <= cfg_mu_shift;
    end

    // Update enable at edge 9
    always_ff @(posedge clk) begin
      if (rst) begin
        update9 <= 1'b0;
      end else begin
        update9 <= adapt_field8 & cfg_adapt_enable & reader_active;
      end
    end

    assign apply = update9 & (symbol_tag9 == taps_tag) & ~load_valid;

    svd_clock_gate u_accumulator_gate (
      .clk       (clk),
      .enable    (update9 | load_valid | rst),
      .scan_en   (scan_en),
      .gated_clk (accumulator_clk)
    );

    // Taps
    for (genvar tap = 0; tap < LMS_TAPS; tap++) begin : tap_unit
      logic [WIDTH-1:0] tap_rows [5];

      svd_lms_tap #(
        .WIDTH (WIDTH)
      ) u_tap (
        .clk             (clk),
        .accumulator_clk (accumulator_clk),
        .rst             (rst),
        .vector_sample   (vector[tap]),
        .rows            (tap_rows),
        .last_negative   (reader_last_negative[reader][tap]),
        .delayed_sample  (delayed_vector[tap]),
        .error_negative8 (error_negative_taps[reader]),
        .cfg_mu_shift    (mu_shift),
        .apply           (apply),
        .load_valid      (load_valid),
        .seed            (load_seeds[12 * (reader * LMS_TAPS + tap) +: 12]),
        .coefficient     (coefficient[tap]),
        .saturated       (saturated[tap])
      );

      for (genvar row = 0; row < 5; row++) begin : collect
        assign rows[5 * tap + row] = tap_rows[row];
      end

      assign coefficients[12 * (reader * LMS_TAPS + tap) +: 12] = coefficient[tap];
    end

    assign reader_saturated[reader] = |saturated;

    // Products of the reader in carry-save form at edge 6
    // The tree stops at four rows, and edge 7 finishes it.
    svd_compressor_tree #(
      .ROWS    (ROWS),
      .WIDTH   (WIDTH),
      .OUTPUTS (PARTS)
    ) u_tree (
      .rows    (rows),
      .reduced (tree_rows)
    );

    always_ff @(posedge clk) begin
      if (reader_active) begin
        reader_rows[reader] <= tree_rows;
      end else begin
        reader_rows[reader] <= '{default: '0};
      end
    end

    // Slope at the main tap, the older neighbour less the newer, delayed from edge 6 to edge 8
    logic       slope_up;
    logic       slope_down;
    logic [1:0] slope6;
    logic [1:0] slope7;

    always_comb begin
      slope_up = 1'b0;
      slope_down = 1'b0;
      for (int tap = 1; tap < LMS_TAPS - 1; tap++) begin
        slope_up = slope_up | (main_tap_select[tap] & (vector[tap + 1] > vector[tap - 1]));
        slope_down = slope_down | (main_tap_select[tap] & (vector[tap + 1] < vector[tap - 1]));
      end
    end

    always_ff @(posedge clk) begin
      slope6 <= {slope_up, slope_down};
      slope7 <= slope6;
      slope_positive8[reader] <= slope7[1];
      slope_negative8[reader] <= slope7[0];
    end

    // Sign of the main tap's coefficient
    always_comb begin
      main_tap_negative[reader] = 1'b0;
      for (int tap = 1; tap < LMS_TAPS - 1; tap++) begin
        main_tap_negative[reader] = main_tap_negative[reader] | (main_tap_select[tap] & coefficient[tap][11]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_saturated10 <= 1'b0;
    end else begin
      tap_saturated10 <= |reader_saturated;
    end
  end

  // COUNT OF THE TOP ROWS' NEGATIONS AT EDGE 6
  function automatic int count_width(int most);
    int width;
    width = 1;
    while ((1 << width) <= most) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_WIDTH = count_width(READERS * LMS_TAPS);

  logic [COUNT_WIDTH-1:0] negation_count;
  logic [COUNT_WIDTH-1:0] negation_total;

  always_comb begin
    negation_total = '0;
    for (int reader = 0; reader < READERS; reader++) begin
      if (reader < READERS - 1 || !cfg_two_reader) begin
        for (int tap = 0; tap < LMS_TAPS; tap++) begin
          negation_total = negation_total + COUNT_WIDTH'(reader_last_negative[reader][tap]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    negation_count <= negation_total;
  end

  // EQUALIZER OUTPUT AT EDGE 7
  logic [WIDTH-1:0]        output_rows [PARTS * READERS + 1];
  logic [WIDTH-1:0]        output_pair [2];
  logic signed [17:0]      output_shifted;

  for (genvar reader = 0; reader < READERS; reader++) begin : collect_reader
    for (genvar part = 0; part < PARTS; part++) begin : part_rows
      assign output_rows[PARTS * reader + part] = reader_rows[reader][part];
    end
  end

  // The counted negations sit at bit 8, beside the rounding constant of the shift by 8.
  assign output_rows[PARTS * READERS] = WIDTH'({negation_count, 8'd128});

  svd_compressor_tree #(
    .ROWS  (PARTS * READERS + 1),
    .WIDTH (WIDTH)
  ) u_output_tree (
    .rows    (output_rows),
    .reduced (output_pair)
  );

  assign output_shifted = 18'((output_pair[0] + output_pair[1]) >> 8);

  always_ff @(posedge clk) begin
    if (output_shifted > 18'sd2047) begin
      equalized7 <= 12'sd2047;
    end else if (output_shifted < -18'sd2048) begin
      equalized7 <= -12'sd2048;
    end else begin
      equalized7 <= output_shifted[11:0];
    end
  end

endmodule
