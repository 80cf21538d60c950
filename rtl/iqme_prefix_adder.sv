// Kogge-Stone parallel-prefix adder. The sums read-modify-write has one
// cycle for SRAM read data, add and SRAM write data, and a ripple carry over
// 40 bits does not fit in it, so the carry tree is written out here.
module iqme_prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kept, because ABC sees no SRAM clock-to-output or setup and would otherwise
  // fold the tree back into a carry chain that looks fast enough to it
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_generate;
  (* keep *) logic [LEVELS:0][WIDTH-1:0] group_propagate;

  // bit generate and propagate
  assign group_generate[0]  = a & b;
  assign group_propagate[0] = a ^ b;

  // prefix levels, span doubling
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_combine
        assign group_generate[level + 1][i]  = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i - SPAN]);
        assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][i - SPAN];
      end else begin : g_pass
        assign group_generate[level + 1][i]  = group_generate[level][i];
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  // carry into bit i is the generate of bits i-1 down to 0
  assign sum = group_propagate[0] ^ {group_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
