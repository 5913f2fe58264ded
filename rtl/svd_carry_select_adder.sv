// Carry-select adder of short blocks, without carry input.
module svd_carry_select_adder #(
  parameter int WIDTH = 8,
  parameter int BLOCK = 4
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum,
  output logic             carry          // out of the top bit
);

  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  logic [BLOCKS:0] block_carry;

  assign block_carry[0] = 1'b0;

  for (genvar block = 0; block < BLOCKS; block++) begin : part
    localparam int LOW = block * BLOCK;
    localparam int SIZE = (LOW + BLOCK > WIDTH) ? WIDTH - LOW : BLOCK;

    logic [SIZE:0] plain;
    logic [SIZE:0] carried;

    assign plain = {1'b0, first[LOW +: SIZE]} + {1'b0, second[LOW +: SIZE]};
    assign carried = {1'b0, first[LOW +: SIZE]} + {1'b0, second[LOW +: SIZE]} + (SIZE + 1)'(1);
    assign sum[LOW +: SIZE] = block_carry[block] ? carried[SIZE-1:0] : plain[SIZE-1:0];
    assign block_carry[block + 1] = block_carry[block] ? carried[SIZE] : plain[SIZE];
  end

  assign carry = block_carry[BLOCKS];

endmodule
