// Carry-save reduction of a set of rows by layers of full adders.
module svd_compressor_tree #(
  parameter int ROWS = 3,                // more than OUTPUTS
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2              // layers are added until at most this many rows remain
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] reduced [OUTPUTS]
);

  function automatic int rows_after(int layers);
    int count;
    count = ROWS;
    for (int layer = 0; layer < layers; layer++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int layer_count();
    int count;
    int layers;
    count = ROWS;
    layers = 0;
    while (count > OUTPUTS) begin
      count = 2 * (count / 3) + count % 3;
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_count();

  for (genvar layer = 0; layer <= LAYERS; layer++) begin : level
    localparam int COUNT = rows_after(layer);
    logic [WIDTH-1:0] row [COUNT];

    if (layer == 0) begin : leaves
      assign row = rows;
    end else begin : adders
      localparam int INPUTS = rows_after(layer - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : full_adder
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = level[layer - 1].row[3 * group];
        assign second = level[layer - 1].row[3 * group + 1];
        assign third = level[layer - 1].row[3 * group + 2];
        assign row[2 * group] = first ^ second ^ third;
        assign row[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : pass
        assign row[2 * GROUPS + rest] = level[layer - 1].row[3 * GROUPS + rest];
      end
    end
  end

  // A layer may leave fewer rows than asked for, and the rest are zero.
  for (genvar output_row = 0; output_row < OUTPUTS; output_row++) begin : result
    if (output_row < rows_after(LAYERS)) begin : taken
      assign reduced[output_row] = level[LAYERS].row[output_row];
    end else begin : empty
      assign reduced[output_row] = '0;
    end
  end

endmodule
