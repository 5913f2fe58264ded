// Single-bin DFT of one reader over bursts A to D, with the burst magnitudes.
module svd_burst_dft #(
  parameter bit OPTIONAL = 1'b0           // the reader that two-reader mode leaves out
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_two_reader,
  input  logic [9:0]   sample7,           // the sample at the cursor, edge 7
  input  logic         symbol_first8,
  input  logic         symbol_first10,
  input  logic         burst_symbol8,
  input  logic [1:0]   burst_index8,
  input  logic [2:0]   burst_phase8,
  input  logic         burst_last8,
  input  logic         burst_pending,
  input  logic         assemble,
  output logic         dft_saturated9,
  output logic [63:0]  result_word
);

  localparam logic signed [24:0] SUM_HIGH = 25'sh7FFFFF;
  localparam logic signed [24:0] SUM_LOW = -25'sh800000;

  logic reader_active;
  logic accumulate;

  assign reader_active = !(OPTIONAL && cfg_two_reader);
  assign accumulate = burst_symbol8 & reader_active;

  // SAMPLE AT EDGE 8
  // The edge-8 sample is kept beside its multiple 45 times.
  logic signed [9:0]  sample;
  logic signed [9:0]  sample8;
  logic signed [16:0] sample_times45;
  logic signed [16:0] sample_times64;

  assign sample = sample7;

  always_ff @(posedge clk) begin
    sample8 <= sample;
    sample_times45 <= (17'(sample) <<< 5) + (17'(sample) <<< 3) + (17'(sample) <<< 2) + 17'(sample);
  end

  assign sample_times64 = 17'(sample8) <<< 6;

  // TERMS OF THE SYMBOL
  // C = 64, 45, 0, -45, -64, -45, 0, 45 and S is C delayed by two phases.
  logic signed [16:0] cosine_term;
  logic signed [16:0] sine_term;

  always_comb begin
    case (burst_phase8)
      3'd0: cosine_term = sample_times64;
      3'd1: cosine_term = sample_times45;
      3'd3: cosine_term = -sample_times45;
      3'd4: cosine_term = -sample_times64;
      3'd5: cosine_term = -sample_times45;
      3'd7: cosine_term = sample_times45;
      default: cosine_term = 17'sd0;
    endcase
  end

  always_comb begin
    case (burst_phase8)
      3'd1: sine_term = sample_times45;
      3'd2: sine_term = sample_times64;
      3'd3: sine_term = sample_times45;
      3'd5: sine_term = -sample_times45;
      3'd6: sine_term = -sample_times64;
      3'd7: sine_term = -sample_times45;
      default: sine_term = 17'sd0;
    endcase
  end

  // I AND Q AT EDGE 9
  logic               sums_clk;
  logic signed [23:0] in_phase;
  logic signed [23:0] quadrature;
  logic               burst_open;
  logic [1:0]         open_index;
  logic               cleared;            // the last symbol of a burst was taken
  logic signed [24:0] in_phase_next;
  logic signed [24:0] quadrature_next;
  logic               in_phase_over;
  logic               quadrature_over;

  assign in_phase_next = (cleared ? 25'sd0 : 25'(in_phase)) + 25'(cosine_term);
  assign quadrature_next = (cleared ? 25'sd0 : 25'(quadrature)) + 25'(sine_term);
  assign in_phase_over = in_phase_next[24] ^ in_phase_next[23];
  assign quadrature_over = quadrature_next[24] ^ quadrature_next[23];

  svd_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (burst_pending),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (symbol_first8) begin
      in_phase <= 24'sd0;
      quadrature <= 24'sd0;
      burst_open <= 1'b0;
      cleared <= 1'b0;
    end else if (accumulate) begin
      if (!in_phase_over) begin
        in_phase <= in_phase_next[23:0];
      end else if (in_phase_next[24]) begin
        in_phase <= SUM_LOW[23:0];
      end else begin
        in_phase <= SUM_HIGH[23:0];
      end
      if (!quadrature_over) begin
        quadrature <= quadrature_next[23:0];
      end else if (quadrature_next[24]) begin
        quadrature <= SUM_LOW[23:0];
      end else begin
        quadrature <= SUM_HIGH[23:0];
      end
      burst_open <= ~burst_last8;
      open_index <= burst_index8;
      cleared <= burst_last8;
    end
  end

  logic burst_done9;
  logic sums_changed;

  always_ff @(posedge clk) begin
    if (rst) begin
      dft_saturated9 <= 1'b0;
      burst_done9 <= 1'b0;
      sums_changed <= 1'b0;
    end else begin
      dft_saturated9 <= accumulate & (in_phase_over | quadrature_over);
      burst_done9 <= accumulate & burst_last8;
      sums_changed <= burst_pending;
    end
  end

  // MAGNITUDE, FIRST HALF AT EDGE 10
  logic        halves_clk;
  logic [23:0] in_phase_size;
  logic [23:0] quadrature_size;
  logic [23:0] larger;
  logic [22:0] smaller;                  // half the smaller size
  logic        open10;
  logic [1:0]  index10;
  logic        burst_done10;

  assign in_phase_size = in_phase < 0 ? 24'(-25'(in_phase)) : 24'(in_phase);
  assign quadrature_size = quadrature < 0 ? 24'(-25'(quadrature)) : 24'(quadrature);

  svd_clock_gate u_halves_gate (
    .clk       (clk),
    .enable    (sums_changed),
    .scan_en   (scan_en),
    .gated_clk (halves_clk)
  );

  always_ff @(posedge halves_clk) begin
    if (sums_changed) begin
      if (in_phase_size > quadrature_size) begin
        larger <= in_phase_size;
        smaller <= quadrature_size[23:1];
      end else begin
        larger <= quadrature_size;
        smaller <= in_phase_size[23:1];
      end
      open10 <= burst_open;
      index10 <= open_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_done10 <= 1'b0;
    end else begin
      burst_done10 <= burst_done9;
    end
  end

  // MAGNITUDE, SECOND HALF
  // The sum stays below 2^24, so the 16-bit result never saturates.
  logic [15:0] magnitude;

  assign magnitude = 16'((larger + {1'b0, smaller}) >> 8);

  // BURST MAGNITUDES AT EDGE 11
  logic        magnitudes_clk;
  logic [15:0] burst_magnitude [4];

  svd_clock_gate u_magnitudes_gate (
    .clk       (clk),
    .enable    (burst_done10 | symbol_first10),
    .scan_en   (scan_en),
    .gated_clk (magnitudes_clk)
  );

  always_ff @(posedge magnitudes_clk) begin
    for (int burst = 0; burst < 4; burst++) begin
      if (symbol_first10) begin
        burst_magnitude[burst] <= 16'd0;
      end else if (burst_done10 && index10 == 2'(burst)) begin
        burst_magnitude[burst] <= magnitude;
      end
    end
  end

  // RESULT WORD
  // A burst that the wedge cut short gives the magnitude of what it had.
  logic        result_clk;
  logic [63:0] word;

  always_comb begin
    for (int burst = 0; burst < 4; burst++) begin
      if (!reader_active) begin
        word[16 * burst +: 16] = 16'd0;
      end else if (open10 && index10 == 2'(burst)) begin
        word[16 * burst +: 16] = magnitude;
      end else begin
        word[16 * burst +: 16] = burst_magnitude[burst];
      end
    end
  end

  svd_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (assemble),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (assemble) begin
      result_word <= word;
    end
  end

endmodule
