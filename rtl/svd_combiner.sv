// Joint sign-error LMS equalizer across the readers, with slicer and error.
module svd_combiner #(
  parameter int LMS_TAPS = 5
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [29:0]                samples,            // u of readers 0..2, edge 5
  input  logic                       symbol_valid4,
  input  logic                       symbol_valid5,
  input  logic                       symbol_valid7,
  input  logic                       symbol_valid8,
  input  logic [1:0]                 symbol_tag9,
  input  logic [7:4]                 slot_present,       // a slot at edges 4 to 7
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
  output logic [29:0]                cursor_samples7,    // v_r[cursor] of readers 0..2, edge 7
  output logic [2:0]                 error_negative8,    // one copy for each timing loop
  output logic [2:0]                 slope_positive8,
  output logic [2:0]                 slope_negative8,
  output logic [2:0]                 main_tap_negative,
  output logic                       tap_saturated10     // a tap update of the symbol now at edge 10 saturated
);

  localparam int READERS = 3;
  localparam int WIDTH = 26;

  // TAPS' TAG
  always_ff @(posedge clk) begin
    if (rst) begin
      taps_tag <= 2'd0;
    end else if (load_valid) begin
      taps_tag <= load_tag;
    end
  end

  // PIPELINE CLOCKS
  // The registers of edges 6 to 8 and the update terms of edge 9 are read
  // only for the slots of a wedge, so their clocks run from the first slot's
  // edge 6 through the last slot's edge 9. Each gate loads its enable a cycle
  // ahead from the slot line.
  logic pipeline_ahead;
  logic update_ahead;
  logic output_open;
  logic output_clk;

  assign pipeline_ahead = |slot_present[6:4];
  assign update_ahead = |slot_present[7:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      output_open <= 1'b0;
    end else begin
      output_open <= pipeline_ahead;
    end
  end

  svd_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_open),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // SAMPLE COPIES AT EDGES 6 TO 8
  logic [29:0] samples6;
  logic [29:0] samples7;
  logic [29:0] delayed_samples8;

  always_ff @(posedge output_clk) begin
    samples6 <= samples;
    samples7 <= samples6;
    delayed_samples8 <= samples7;
  end

  // CURSOR AT EDGE 5
  // A decision is formed mainly at the tap of reader 0's largest coefficient,
  // the lowest such tap on a tie, so the burst DFTs take each reader's sample
  // at that tap rather than its own u. Reader 0 is never switched off, and
  // the zone offsets line the readers up on the same taps.
  localparam int SLOTS = 8;

  logic [11:0]         slot_size [SLOTS];
  logic [11:0]         round_size [4][SLOTS];
  logic [2:0]          round_tap [4][SLOTS];
  logic [LMS_TAPS-1:0] cursor_select;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : cursor_slot
    if (slot < LMS_TAPS) begin : used
      logic [11:0] weight;

      assign weight = coefficients[12 * slot +: 12];
      assign slot_size[slot] = weight[11] ? 12'(-weight) : weight;
    end else begin : unused
      assign slot_size[slot] = 12'd0;
    end
  end

  always_comb begin
    for (int round = 0; round < 4; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        round_size[round][slot] = 12'd0;
        round_tap[round][slot] = 3'd0;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      round_size[0][slot] = slot_size[slot];
      round_tap[0][slot] = 3'(slot);
    end
    for (int round = 1; round < 4; round++) begin
      for (int slot = 0; slot < (SLOTS >> round); slot++) begin
        if (round_size[round - 1][2 * slot + 1] > round_size[round - 1][2 * slot]) begin
          round_size[round][slot] = round_size[round - 1][2 * slot + 1];
          round_tap[round][slot] = round_tap[round - 1][2 * slot + 1];
        end else begin
          round_size[round][slot] = round_size[round - 1][2 * slot];
          round_tap[round][slot] = round_tap[round - 1][2 * slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < LMS_TAPS; tap++) begin
      cursor_select[tap] <= round_tap[3][0] == 3'(tap);
    end
  end

  // CURSOR SAMPLES AT EDGES 6 AND 7
  logic [29:0] cursor_samples;
  logic [29:0] cursor_samples6;

  always_ff @(posedge output_clk) begin
    cursor_samples6 <= cursor_samples;
    cursor_samples7 <= cursor_samples6;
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
  // Each reader's products leave edge 6 as PARTS carry-save rows. Taps 1 and
  // up take Booth digits that were recoded as their samples entered the tap
  // line. Tap 0 is recoded from the incoming sample within the cycle, so its
  // rows join the tree one layer later, and the count of the top rows'
  // negations joins at the last layer.
  localparam int PARTS = 6;              // carry-save rows of each reader at edge 6
  localparam int LINE_ROWS = 5 * (LMS_TAPS - 1);
  localparam int FIRST_ROWS = 2 * (LINE_ROWS / 3) + LINE_ROWS % 3;
  localparam int MIDDLE_ROWS = 8;

  // Each Booth row has its sign bit inverted rather than extended, which leaves
  // -2^(12+2d) for row d of every tap. The rounding constant of the shift by 8
  // rides in reader 0's row, since reader 0 is never switched off.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = WIDTH'(-(LMS_TAPS * 32'h0015_5000));

  function automatic int count_width(int most);
    int width;
    width = 1;
    while ((1 << width) <= most) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_WIDTH = count_width(LMS_TAPS);

  // Radix-4 Booth digits as one-hot selects {-2, +2, -1, +1}
  function automatic logic [19:0] booth_digits(logic [9:0] sample);
    logic [10:0] recoded;
    logic [2:0]  triple;
    logic        one;
    logic        two;
    recoded = {sample, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      triple = recoded[2 * digit +: 3];
      one = triple[1] ^ triple[0];
      two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      booth_digits[4 * digit +: 4] = {two & triple[2], two & ~triple[2], one & triple[2], one & ~triple[2]};
    end
  endfunction

  logic [WIDTH-1:0]    reader_rows [READERS][PARTS];
  logic [PARTS-1:0]    rows_active [READERS];  // reader taken into the sum, one copy for each row
  logic [READERS-1:0]  reader_saturated;
  logic [2:0]          error_negative_taps;
  logic [WIDTH-1:0]    sum_rows [2];

  for (genvar reader = 0; reader < READERS; reader++) begin : lane
    localparam bit OPTIONAL = reader == READERS - 1;

    logic                   reader_active;
    logic signed [9:0]      vector [LMS_TAPS];
    logic signed [9:0]      delayed_vector [LMS_TAPS];
    logic signed [9:0]      tap_line [1:LMS_TAPS-1];
    logic signed [9:0]      delayed_tap_line [1:LMS_TAPS-1];
    logic [19:0]            digits [LMS_TAPS];
    logic [19:0]            digit_line [1:LMS_TAPS-1];
    logic [WIDTH-1:0]       tap_rows [LMS_TAPS][5];
    logic [LMS_TAPS-1:0]    last_negative;
    logic [LMS_TAPS-1:0]    saturated;
    logic [11:0]            coefficient [LMS_TAPS];
    logic                   update9;
    logic                   apply;
    logic                   accumulator_clk;
    logic                   rows_open;
    logic                   update_open;
    logic                   rows_clk;
    logic                   update_clk;

    assign reader_active = !(OPTIONAL && cfg_two_reader);

    // Tap line clocks
    // Each line runs only on its own symbols and on reset. The enables are
    // copies of symbol_valid5 and symbol_valid8, loaded a stage earlier
    // beside their gates.
    logic line_open;
    logic delayed_line_open;
    logic line_clk;
    logic delayed_line_clk;

    always_ff @(posedge clk) begin
      if (rst) begin
        line_open <= 1'b0;
        delayed_line_open <= 1'b0;
      end else begin
        line_open <= symbol_valid4;
        delayed_line_open <= symbol_valid7;
      end
    end

    svd_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (line_open | rst),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    svd_clock_gate u_delayed_line_gate (
      .clk       (clk),
      .enable    (delayed_line_open | rst),
      .scan_en   (scan_en),
      .gated_clk (delayed_line_clk)
    );

    // Tap lines
    // The Booth digits of every sample in the line shift beside it.
    always_ff @(posedge line_clk) begin
      if (rst) begin
        for (int tap = 1; tap < LMS_TAPS; tap++) begin
          tap_line[tap] <= 10'sd0;
          digit_line[tap] <= 20'd0;
        end
      end else if (symbol_valid5) begin
        tap_line[1] <= samples[10 * reader +: 10];
        digit_line[1] <= digits[0];
        for (int tap = 2; tap < LMS_TAPS; tap++) begin
          tap_line[tap] <= tap_line[tap - 1];
          digit_line[tap] <= digit_line[tap - 1];
        end
      end
    end

    always_ff @(posedge delayed_line_clk) begin
      if (rst) begin
        for (int tap = 1; tap < LMS_TAPS; tap++) begin
          delayed_tap_line[tap] <= 10'sd0;
        end
      end else if (symbol_valid8) begin
        delayed_tap_line[1] <= delayed_samples8[10 * reader +: 10];
        for (int tap = 2; tap < LMS_TAPS; tap++) begin
          delayed_tap_line[tap] <= delayed_tap_line[tap - 1];
        end
      end
    end

    assign vector[0] = samples[10 * reader +: 10];
    assign delayed_vector[0] = delayed_samples8[10 * reader +: 10];
    assign digits[0] = booth_digits(samples[10 * reader +: 10]);

    for (genvar tap = 1; tap < LMS_TAPS; tap++) begin : line_taps
      assign vector[tap] = tap_line[tap];
      assign delayed_vector[tap] = delayed_tap_line[tap];
      assign digits[tap] = digit_line[tap];
    end

    // Update enable at edge 9
    always_ff @(posedge clk) begin
      if (rst) begin
        update9 <= 1'b0;
      end else begin
        update9 <= adapt_field8 & cfg_adapt_enable & reader_active;
      end
    end

    assign apply = update9 & (symbol_tag9 == taps_tag);

    // Product rows and update terms
    always_ff @(posedge clk) begin
      if (rst) begin
        rows_open <= 1'b0;
        update_open <= 1'b0;
      end else begin
        rows_open <= pipeline_ahead;
        update_open <= update_ahead;
      end
    end

    svd_clock_gate u_rows_gate (
      .clk       (clk),
      .enable    (rows_open),
      .scan_en   (scan_en),
      .gated_clk (rows_clk)
    );

    svd_clock_gate u_update_gate (
      .clk       (clk),
      .enable    (update_open),
      .scan_en   (scan_en),
      .gated_clk (update_clk)
    );

    // The accumulators' clock runs only for a reset, a load or an update that
    // applies, so they need no hold path behind their adders.
    svd_clock_gate u_accumulator_gate (
      .clk       (clk),
      .enable    (apply | load_valid | rst),
      .scan_en   (scan_en),
      .gated_clk (accumulator_clk)
    );

    // Taps
    for (genvar tap = 0; tap < LMS_TAPS; tap++) begin : tap_unit
      svd_lms_tap #(
        .WIDTH (WIDTH)
      ) u_tap (
        .update_clk      (update_clk),
        .accumulator_clk (accumulator_clk),
        .rst             (rst),
        .digits          (digits[tap]),
        .rows            (tap_rows[tap]),
        .last_negative   (last_negative[tap]),
        .delayed_sample  (delayed_vector[tap]),
        .error_negative8 (error_negative_taps[reader]),
        .cfg_mu_shift    (cfg_mu_shift),
        .apply           (apply),
        .load_valid      (load_valid),
        .seed            (load_seeds[12 * (reader * LMS_TAPS + tap) +: 12]),
        .coefficient     (coefficient[tap]),
        .saturated       (saturated[tap])
      );

      assign coefficients[12 * (reader * LMS_TAPS + tap) +: 12] = coefficient[tap];
    end

    assign reader_saturated[reader] = |saturated;

    // PRODUCTS IN CARRY-SAVE FORM AT EDGE 6
    logic [WIDTH-1:0]       line_rows [LINE_ROWS];
    logic [WIDTH-1:0]       first_rows [FIRST_ROWS];
    logic [WIDTH-1:0]       middle_inputs [FIRST_ROWS + 5];
    logic [WIDTH-1:0]       middle_rows [MIDDLE_ROWS];
    logic [WIDTH-1:0]       last_inputs [MIDDLE_ROWS + 1];
    logic [WIDTH-1:0]       tree_rows [PARTS];
    logic [COUNT_WIDTH-1:0] negation_count;

    for (genvar tap = 1; tap < LMS_TAPS; tap++) begin : line_products
      for (genvar row = 0; row < 5; row++) begin : collect
        assign line_rows[5 * (tap - 1) + row] = tap_rows[tap][row];
      end
    end

    svd_compressor_tree #(
      .ROWS    (LINE_ROWS),
      .WIDTH   (WIDTH),
      .OUTPUTS (FIRST_ROWS)
    ) u_first_tree (
      .rows    (line_rows),
      .reduced (first_rows)
    );

    for (genvar row = 0; row < FIRST_ROWS; row++) begin : first_collect
      assign middle_inputs[row] = first_rows[row];
    end
    for (genvar row = 0; row < 5; row++) begin : newest_collect
      assign middle_inputs[FIRST_ROWS + row] = tap_rows[0][row];
    end

    svd_compressor_tree #(
      .ROWS    (FIRST_ROWS + 5),
      .WIDTH   (WIDTH),
      .OUTPUTS (MIDDLE_ROWS)
    ) u_middle_tree (
      .rows    (middle_inputs),
      .reduced (middle_rows)
    );

    // Top rows' negations
    always_comb begin
      negation_count = '0;
      for (int tap = 0; tap < LMS_TAPS; tap++) begin
        negation_count = negation_count + COUNT_WIDTH'(last_negative[tap]);
      end
    end

    for (genvar row = 0; row < MIDDLE_ROWS; row++) begin : middle_collect
      assign last_inputs[row] = middle_rows[row];
    end

    // The counted negations sit at bit 8, below the sign constant.
    assign last_inputs[MIDDLE_ROWS] = SIGN_CONSTANT | (WIDTH'(negation_count) << 8) | WIDTH'(reader == 0 ? 128 : 0);

    svd_compressor_tree #(
      .ROWS    (MIDDLE_ROWS + 1),
      .WIDTH   (WIDTH),
      .OUTPUTS (PARTS)
    ) u_last_tree (
      .rows    (last_inputs),
      .reduced (tree_rows)
    );

    // Each reader's rows are held in the lane, beside its own gate.
    logic [WIDTH-1:0] lane_rows [PARTS];
    logic [PARTS-1:0] lane_active;

    always_ff @(posedge rows_clk) begin
      lane_rows <= tree_rows;
      lane_active <= {PARTS{reader_active}};
    end

    assign reader_rows[reader] = lane_rows;
    assign rows_active[reader] = lane_active;

    // Slope at the main tap, the older neighbour less the newer, delayed from edge 6 to edge 8
    logic       slope_up;
    logic       slope_down;
    logic [1:0] slope6;
    logic [1:0] slope7;
    logic [1:0] slope8;

    always_comb begin
      slope_up = 1'b0;
      slope_down = 1'b0;
      for (int tap = 1; tap < LMS_TAPS - 1; tap++) begin
        slope_up = slope_up | (main_tap_select[tap] & (vector[tap + 1] > vector[tap - 1]));
        slope_down = slope_down | (main_tap_select[tap] & (vector[tap + 1] < vector[tap - 1]));
      end
    end

    always_ff @(posedge rows_clk) begin
      slope6 <= {slope_up, slope_down};
      slope7 <= slope6;
      slope8 <= slope7;
    end

    assign slope_positive8[reader] = slope8[1];
    assign slope_negative8[reader] = slope8[0];

    // Sample at the cursor
    logic [9:0] cursor_sample;

    always_comb begin
      cursor_sample = 10'd0;
      for (int tap = 0; tap < LMS_TAPS; tap++) begin
        cursor_sample = cursor_sample | ({10{cursor_select[tap]}} & vector[tap]);
      end
    end

    assign cursor_samples[10 * reader +: 10] = cursor_sample;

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

  // EQUALIZER SUM IN CARRY-SAVE FORM AT EDGE 7
  // Reader 2's rows are dropped here in two-reader mode, by the setting that
  // held when they were formed, to keep the gate off the product tree.
  logic [WIDTH-1:0] output_rows [PARTS * READERS];
  logic [WIDTH-1:0] output_pair [2];

  for (genvar reader = 0; reader < READERS; reader++) begin : collect_reader
    for (genvar part = 0; part < PARTS; part++) begin : part_rows
      assign output_rows[PARTS * reader + part] = rows_active[reader][part] ? reader_rows[reader][part] : '0;
    end
  end

  svd_compressor_tree #(
    .ROWS  (PARTS * READERS),
    .WIDTH (WIDTH)
  ) u_output_tree (
    .rows    (output_rows),
    .reduced (output_pair)
  );

  always_ff @(posedge output_clk) begin
    sum_rows <= output_pair;
  end

  // DECISION AND ERROR AT EDGE 8
  // The sum T arrives in carry-save form with its rounding, and the final add
  // and the clamp of z = sat(T >>> 8, 12) happen here. Neither the clamp nor
  // the error sign waits for z. Each compares T with a bound in an add of its
  // own, of which only the sign is used. The clamp reaches the error sign
  // through the level alone, because a clamped z of 2047 exceeds L only for
  // L < 2047, and -2048 lies above -L only for L > 2048.
  function automatic logic [2*WIDTH-1:0] carry_save(logic [WIDTH-1:0] first, logic [WIDTH-1:0] second,
                                                    logic [WIDTH-1:0] third);
    carry_save[WIDTH-1:0] = first ^ second ^ third;
    carry_save[2*WIDTH-1:WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  function automatic logic sum_negative(logic [2*WIDTH-1:0] pair);
    logic [WIDTH-1:0] sum;
    sum = pair[WIDTH-1:0] + pair[2*WIDTH-1:WIDTH];
    return sum[WIDTH-1];
  endfunction

  localparam logic [WIDTH-1:0] TOP_BOUND = WIDTH'(-(2048 * 256));      // T >= 2048 * 256 clamps to 2047
  localparam logic [WIDTH-1:0] BOTTOM_BOUND = WIDTH'(2048 * 256);      // T < -2048 * 256 clamps to -2048
  localparam logic [WIDTH-1:0] LEVEL_OFFSET = WIDTH'(-256);

  logic [WIDTH-1:0]   total;
  logic [WIDTH-1:0]   level;
  logic [WIDTH-1:0]   level_complement;
  logic [2*WIDTH-1:0] negative_level_pair;
  logic               clamp_high;
  logic               clamp_low;
  logic               above_level;                // z > L
  logic               above_negative_level;       // z > -L
  logic               level_below_top;
  logic               level_beyond_bottom;
  logic signed [11:0] equalized;
  logic               error_negative;

  assign total = sum_rows[0] + sum_rows[1];
  assign clamp_high = !sum_negative(carry_save(sum_rows[0], sum_rows[1], TOP_BOUND));
  assign clamp_low = sum_negative(carry_save(sum_rows[0], sum_rows[1], BOTTOM_BOUND));

  always_comb begin
    if (clamp_high) begin
      equalized = 12'sd2047;
    end else if (clamp_low) begin
      equalized = -12'sd2048;
    end else begin
      equalized = total[19:8];
    end
  end

  // T - (L + 1) * 256 and T + (L - 1) * 256
  assign level = WIDTH'(cfg_slicer_level) << 8;
  assign level_complement = {~(WIDTH - 8)'(cfg_slicer_level), 8'h00};
  assign negative_level_pair = carry_save(sum_rows[0], sum_rows[1], level);
  assign above_level = !sum_negative(carry_save(sum_rows[0], sum_rows[1], level_complement));
  assign above_negative_level = !sum_negative(carry_save(negative_level_pair[WIDTH-1:0],
                                                         negative_level_pair[2*WIDTH-1:WIDTH], LEVEL_OFFSET));
  assign level_below_top = cfg_slicer_level < 12'd2047;
  assign level_beyond_bottom = cfg_slicer_level > 12'd2048;

  always_comb begin
    if (total[WIDTH-1]) begin
      error_negative = above_negative_level || level_beyond_bottom;
    end else begin
      error_negative = above_level && level_below_top;
    end
  end

  // The error sign fans out to every tap and to the three timing loops, so
  // it is registered in one copy per reader for each.
  always_ff @(posedge output_clk) begin
    decision8 <= !total[WIDTH-1];
    equalized8 <= equalized;
    error_negative8 <= {3{error_negative}};
    error_negative_taps <= {3{error_negative}};
  end

endmodule
