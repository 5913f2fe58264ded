// Reader port register, downtrack delay line and six-sample window select.
module svd_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic [6:0]   afe_sample,
  input  logic         afe_valid,
  output logic         afe_valid_port,
  input  logic [4:0]   phase_integer,     // k from the phase register, edge 0
  input  logic         load_valid,
  input  logic [4:0]   load_offset,
  output logic [41:0]  window             // edge 2, x_j in bits 7j+6..7j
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

  // WINDOW START AT EDGE 1
  // p0 = offset + k + 8 is formed a cycle early, with the offset that the
  // register holds in the cycle of the window select.
  logic [4:0] integer_biased;             // k + 8, 0 to 16
  logic [5:0] start;

  assign integer_biased = phase_integer + 5'd8;

  always_ff @(posedge clk) begin
    start <= {1'b0, offset_next} + {1'b0, integer_biased};
  end

  // WINDOW SELECT
  // The start lies within 0..47, and a shifter taken from its top bit down
  // keeps only the entries that later shifts can still reach.
  logic [6:0] shifted [7][LENGTH];

  always_comb begin
    for (int position = 0; position < LENGTH; position++) begin
      shifted[6][position] = line[position];
    end
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      for (int position = 0; position < LENGTH; position++) begin
        if (!start[bit_index]) begin
          shifted[bit_index][position] = shifted[bit_index + 1][position];
        end else if (position + (1 << bit_index) < LENGTH) begin
          shifted[bit_index][position] = shifted[bit_index + 1][position + (1 << bit_index)];
        end else begin
          shifted[bit_index][position] = 7'd0;
        end
      end
    end
  end

  // WINDOW AT EDGE 2
  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 6; tap++) begin
      window[7 * tap +: 7] <= shifted[0][tap];
    end
  end

endmodule
