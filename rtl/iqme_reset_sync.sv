// Reset synchronizer. Assertion is synchronized as well as release, so every
// register behind it enters and leaves reset on the same clock edge.
module iqme_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign rst = !stage2;

endmodule
