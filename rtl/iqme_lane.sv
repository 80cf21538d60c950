// Correlator lane: cross product and power of one mirrored pair per cycle
module iqme_lane (
  input  logic        clk,
  input  logic [31:0] low_bin,      // bin k, {I, Q}
  input  logic [31:0] mirror_bin,   // bin 512 - k, {I, Q}
  input  logic        zero,
  output logic [23:0] cross_re,
  output logic [23:0] cross_im,
  output logic [24:0] power
);

  // Round to nearest with ties upward, then saturate. Only the positive side
  // can overflow, from inputs of 32760 and above.
  function automatic logic signed [11:0] round12(input logic signed [15:0] value);
    logic signed [16:0] biased;
    biased = value + 17'sd8;
    if (biased[16:15] == 2'b01)
      return 12'sd2047;
    return signed'(biased[15:4]);
  endfunction

  // rounding
  logic signed [11:0] a;
  logic signed [11:0] b;
  logic signed [11:0] c;
  logic signed [11:0] d;

  always_ff @(posedge clk) begin
    if (zero) begin
      a <= '0;
      b <= '0;
      c <= '0;
      d <= '0;
    end else begin
      a <= round12(low_bin[31:16]);
      b <= round12(low_bin[15:0]);
      c <= round12(mirror_bin[31:16]);
      d <= round12(mirror_bin[15:0]);
    end
  end

  // products
  logic signed [23:0] product_ac;
  logic signed [23:0] product_bd;
  logic signed [23:0] product_ad;
  logic signed [23:0] product_bc;
  logic        [22:0] square_a;
  logic        [22:0] square_b;
  logic        [22:0] square_c;
  logic        [22:0] square_d;

  always_ff @(posedge clk) begin
    product_ac <= a * c;
    product_bd <= b * d;
    product_ad <= a * d;
    product_bc <= b * c;
    square_a   <= a * a;
    square_b   <= b * b;
    square_c   <= c * c;
    square_d   <= d * d;
  end

  // Every square is at most 2^22 and both cross parts stay inside 24 bits,
  // so the products and sums need no wider arithmetic.
  always_ff @(posedge clk) begin
    cross_re <= product_ac - product_bd;
    cross_im <= product_ad + product_bc;
    power    <= 25'(square_a) + 25'(square_b) + 25'(square_c) + 25'(square_d);
  end

endmodule
