// Shared 25 x 19 signed multiplier in three register stages
module iqme_multiplier (
  input  logic               clk,
  input  logic signed [24:0] multiplicand,
  input  logic signed [18:0] multiplier,
  output logic signed [43:0] product
);

  logic signed [24:0] operand_a;
  logic signed [18:0] operand_b;
  logic signed [30:0] partial_0;
  logic signed [30:0] partial_1;
  logic signed [30:0] partial_2;
  logic signed [28:0] partial_3;

  // Operands
  always_ff @(posedge clk) begin
    operand_a <= multiplicand;
    operand_b <= multiplier;
  end

  // Partial products
  // The multiplier operand is cut into slices of 5, 5, 5 and 4 bits. A
  // product of the whole operand, carry-propagate adder included, misses the
  // period at the slow corner, while each slice meets it with room for wires.
  always_ff @(posedge clk) begin
    partial_0 <= operand_a * $signed({1'b0, operand_b[4:0]});
    partial_1 <= operand_a * $signed({1'b0, operand_b[9:5]});
    partial_2 <= operand_a * $signed({1'b0, operand_b[14:10]});
    partial_3 <= operand_a * $signed(operand_b[18:15]);
  end

  // Final sum
  always_ff @(posedge clk) begin
    product <= (44'(partial_3) <<< 15) + (44'(partial_2) <<< 10) + (44'(partial_1) <<< 5) + 44'(partial_0);
  end

endmodule
