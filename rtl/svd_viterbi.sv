// Two-track detector of the Gray-coded track ID with register-exchange survivors.
module svd_viterbi (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         symbol_first10,
  input  logic         tid_symbol8,
  input  logic         tid_first8,
  input  logic [11:0]  equalized8,
  input  logic [11:0]  cfg_slicer_level,
  input  logic         assemble,
  output logic [63:0]  result_word1
);

  // DIBIT AT EDGE 9
  logic signed [11:0] first_equalized;
  logic signed [11:0] dibit9;
  logic               dibit_valid9;

  always_ff @(posedge clk) begin
    if (tid_symbol8 && tid_first8) begin
      first_equalized <= equalized8;
    end
    dibit9 <= 12'((13'(first_equalized) - 13'($signed(equalized8))) >>> 1);
  end

  // BRANCH METRICS AT EDGE 10
  logic signed [13:0] level;
  logic signed [13:0] distance_one;
  logic signed [13:0] distance_zero;
  logic [12:0]        branch_one;
  logic [12:0]        branch_zero;
  logic [12:0]        branch_straddle;
  logic [12:0]        branch_best10;
  logic [12:0]        branch_straddle10;
  logic               bit10;
  logic               dibit_valid10;

  assign level = $signed({2'b00, cfg_slicer_level});
  assign distance_one = 14'(dibit9) - level;
  assign distance_zero = 14'(dibit9) + level;
  assign branch_one = distance_one < 0 ? 13'(-distance_one) : 13'(distance_one);
  assign branch_zero = distance_zero < 0 ? 13'(-distance_zero) : 13'(distance_zero);
  assign branch_straddle = dibit9 < 0 ? 13'(-14'(dibit9)) : 13'(dibit9);

  always_ff @(posedge clk) begin
    if (rst) begin
      dibit_valid9 <= 1'b0;
      dibit_valid10 <= 1'b0;
    end else begin
      dibit_valid9 <= tid_symbol8 & ~tid_first8;
      dibit_valid10 <= dibit_valid9;
    end
  end

  always_ff @(posedge clk) begin
    bit10 <= branch_one < branch_zero;
    branch_best10 <= (branch_one < branch_zero) ? branch_one : branch_zero;
    branch_straddle10 <= branch_straddle;
  end

  // ADD, COMPARE AND SELECT AT EDGE 10
  logic        state_clk;
  logic [15:0] metric0;
  logic [15:0] metric1;
  logic [15:0] survivor0;
  logic [15:0] survivor1;
  logic [3:0]  position1;
  logic [16:0] metric0_sum;
  logic [15:0] metric0_next;
  logic [15:0] metric1_next;
  logic        from_agree;

  assign metric0_sum = {1'b0, metric0} + {4'd0, branch_best10};
  assign metric0_next = metric0_sum[16] ? 16'hFFFF : metric0_sum[15:0];

  svd_acs u_acs (
    .stay_metric  (metric1),
    .stay_branch  (branch_best10),
    .cross_metric (metric0),
    .cross_branch (branch_straddle10),
    .metric       (metric1_next),
    .crossed      (from_agree)
  );

  svd_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (dibit_valid10 | symbol_first10),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (symbol_first10) begin
      metric0 <= 16'd0;
      metric1 <= 16'hFFFF;
      survivor0 <= 16'd0;
      survivor1 <= 16'd0;
      position1 <= 4'd0;
    end else if (dibit_valid10) begin
      metric0 <= metric0_next;
      metric1 <= metric1_next;
      survivor0 <= {survivor0[14:0], bit10};
      if (from_agree) begin
        survivor1 <= {survivor0[14:0], 1'b0};
        position1 <= 4'd0;
      end else begin
        survivor1 <= {survivor1[14:0], bit10};
        position1 <= position1 + 4'd1;
      end
    end
  end

  // TRACK DECODE
  logic        straddle;
  logic [15:0] gray_word;
  logic [15:0] binary_word;
  logic [15:0] straddle_mask;
  logic [15:0] track;

  assign straddle = metric1 < metric0;
  assign gray_word = straddle ? survivor1 : survivor0;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      binary_word[bit_index] = ^(gray_word >> bit_index);
    end
  end

  // Of the two words around the difference bit, the smaller has a 0 there.
  assign straddle_mask = (16'd2 << position1) - 16'd1;
  assign track = (straddle && binary_word[position1]) ? binary_word ^ straddle_mask : binary_word;

  // RESULT WORD 1
  logic result_clk;

  svd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (assemble),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  logic [15:0] result_metric;
  logic [15:0] result_gray;
  logic [3:0]  result_position;
  logic        result_straddle;
  logic [15:0] result_track;

  always_ff @(posedge result_clk) begin
    if (assemble) begin
      result_metric <= straddle ? metric1 : metric0;
      result_gray <= gray_word;
      result_position <= straddle ? position1 : 4'd0;
      result_straddle <= straddle;
      result_track <= track;
    end
  end

  assign result_word1 = {result_metric, result_gray, 11'd0, result_position, result_straddle, result_track};

endmodule
