// Reader port register, downtrack delay line and six-sample window select.
module svd_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [6:0]   afe_sample,
  input  logic         afe_valid,
  output logic         afe_valid_port,
  input  logic [4:0]   phase_integer,     // k from the phase register, edge 0
  input  logic [1:0]   slot_ahead,        // slot_present[1:0] of the next cycle, before the reset
  input  logic         load_valid,
  input  logic [4:0]   load_offset,
  output logic [77:0]  window             // edge 2, Booth selects of x_j in bits 13j+12..13j
);

  localparam int LENGTH = 56;

  // PORT REGISTERS
  logic [6:0] sample_port;

  always_ff @(posedge clk) begin
    sample_port <= afe_sample;
    afe_valid_port <= afe_valid;
  end

  // DELAY LINE
  logic [6:0] line [LENGTH];

  always_ff @(posedge clk) begin
    line[0] <= afe_valid_port ? sample_port : 7'd0;
    for (int position = 1; position < LENGTH; position++) begin
      line[position] <= line[position - 1];
    end
  end

  // READER OFFSET
  logic [4:0] offset;
  logic [4:0] offset_next;

  assign offset_next = load_valid ? load_offset : offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= 5'd0;
    end else begin
      offset <= offset_next;
    end
  end

  // WINDOW CLOCK
  // The selects of edge 1 and the window of edge 2 run only for the slots of
  // a wedge. The enable loads from the NCO's advance term, so the gate is
  // open for the first slot's edge 1.
  logic window_open;
  logic window_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_open <= 1'b0;
    end else begin
      window_open <= |slot_ahead;
    end
  end

  svd_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_open),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // WINDOW START AT EDGE 1
  // p0 = offset + k + 8 is decoded a cycle early into one-hot selects of
  // h = p0[5:3] and l = p0[2:0], with the offset of the select cycle. Both
  // offsets are summed and decoded, so that load_valid only picks a result.
  logic [4:0] integer_biased;             // k + 8, 0 to 16
  logic [5:0] start_kept;
  logic [5:0] start_loaded;
  logic [5:0] high_kept;
  logic [5:0] high_loaded;
  logic [7:0] low_kept;
  logic [7:0] low_loaded;

  assign integer_biased = phase_integer + 5'd8;
  assign start_kept = {1'b0, offset} + {1'b0, integer_biased};
  assign start_loaded = {1'b0, load_offset} + {1'b0, integer_biased};

  always_comb begin
    for (int group = 0; group < 6; group++) begin
      high_kept[group] = start_kept[5:3] == 3'(group);
      high_loaded[group] = start_loaded[5:3] == 3'(group);
    end
    for (int step = 0; step < 8; step++) begin
      low_kept[step] = start_kept[2:0] == 3'(step);
      low_loaded[step] = start_loaded[2:0] == 3'(step);
    end
  end

  // Select copies for fan-out
  localparam int HIGH_COPIES = 4;
  localparam int LOW_COPIES = 2;

  logic [5:0] high_select [HIGH_COPIES];
  logic [7:0] low_select [LOW_COPIES];

  always_ff @(posedge window_clk) begin
    for (int copy = 0; copy < HIGH_COPIES; copy++) begin
      high_select[copy] <= load_valid ? high_loaded : high_kept;
    end
    for (int copy = 0; copy < LOW_COPIES; copy++) begin
      low_select[copy] <= load_valid ? low_loaded : low_kept;
    end
  end

  // WINDOW SELECT
  // The coarse stage takes line[8h + m] for m = 0..12 and the fine stage
  // takes x_j = coarse[l + j].
  localparam int SPAN = 13;

  logic [6:0] coarse [SPAN];
  logic [6:0] selected [6];

  always_comb begin
    for (int position = 0; position < SPAN; position++) begin
      coarse[position] = 7'd0;
      for (int group = 0; group < 6; group++) begin
        coarse[position] = coarse[position] | ({7{high_select[position * HIGH_COPIES / SPAN][group]}} & line[8 * group + position]);
      end
    end
    for (int tap = 0; tap < 6; tap++) begin
      selected[tap] = 7'd0;
      for (int step = 0; step < 8; step++) begin
        selected[tap] = selected[tap] | ({7{low_select[tap * LOW_COPIES / 6][step]}} & coarse[tap + step]);
      end
    end
  end

  // BOOTH SELECTS
  // Each x_j is registered as one-hot selects of its radix-4 digits, so that
  // the products start from registers. Digit 0 is never +2 and digit 3 is
  // only -1, 0 or +1, since x_j has 7 bits.
  logic [8:0]  extended [6];              // x_j sign-extended, with a 0 below bit 0
  logic [3:0]  upper [6];                 // bit 2i+1 of x_j
  logic [3:0]  single [6];                // bits 2i and 2i-1 differ
  logic [3:0]  both [6];                  // bits 2i and 2i-1 both set
  logic [3:0]  neither [6];               // bits 2i and 2i-1 both clear
  logic [12:0] digits [6];                // one-hot selects, digit 0 first

  always_comb begin
    for (int tap = 0; tap < 6; tap++) begin
      extended[tap] = {selected[tap][6], selected[tap], 1'b0};
      for (int digit = 0; digit < 4; digit++) begin
        upper[tap][digit] = extended[tap][2 * digit + 2];
        single[tap][digit] = extended[tap][2 * digit + 1] ^ extended[tap][2 * digit];
        both[tap][digit] = extended[tap][2 * digit + 1] & extended[tap][2 * digit];
        neither[tap][digit] = ~(extended[tap][2 * digit + 1] | extended[tap][2 * digit]);
      end
      digits[tap][0] = ~upper[tap][0] & single[tap][0];
      digits[tap][1] = upper[tap][0] & single[tap][0];
      digits[tap][2] = upper[tap][0] & neither[tap][0];
      for (int digit = 1; digit < 3; digit++) begin
        digits[tap][4 * digit - 1] = ~upper[tap][digit] & single[tap][digit];
        digits[tap][4 * digit] = ~upper[tap][digit] & both[tap][digit];
        digits[tap][4 * digit + 1] = upper[tap][digit] & single[tap][digit];
        digits[tap][4 * digit + 2] = upper[tap][digit] & neither[tap][digit];
      end
      digits[tap][11] = ~upper[tap][3] & single[tap][3];
      digits[tap][12] = upper[tap][3] & single[tap][3];
    end
  end

  // WINDOW AT EDGE 2
  always_ff @(posedge window_clk) begin
    for (int tap = 0; tap < 6; tap++) begin
      window[13 * tap +: 13] <= digits[tap];
    end
  end

endmodule
