Functional ECO 1: the imaginary cross part at its positive limit. a*d + b*c reaches +2^23 when all four
rounded values are -2048, and a subband's sum then reaches +2^26, both one past their signed widths,
which wrapped them negative (bench run test=limits,seed=5,full_frame). The accumulator reads the most
negative code, which no other input gives, as the positive limit, so no register is added.

--- a/rtl/iqme_accumulator.sv
+++ b/rtl/iqme_accumulator.sv
@@ -41,7 +41,11 @@
 );
 
   // A subband of eight pairs reaches at most 2^26 in magnitude on each cross
-  // part and 2^27 in power.
+  // part and 2^27 in power. The imaginary parts reach +2^23 for a pair and
+  // +2^26 for a subband, one past the signed range of 24 and 27 bits, where
+  // all four rounded values are -2048. On the negative side they stay above
+  // -2^23 and -2^26, so the most negative code never occurs and stands for
+  // the positive limit: the sign is the top bit unless the others are zero.
   localparam int CROSS_BITS = 27;
   localparam int POWER_BITS = 28;
   localparam int LANE_LATENCY = 3;
@@ -75,6 +79,12 @@
 
   assign offset = {1'b0, result_index[2:0]};
 
+  logic [LANES-1:0] lane_sign_im;
+
+  for (genvar n = 0; n < LANES; n++) begin : g_lane_sign
+    assign lane_sign_im[n] = cross_im[n][23] && cross_im[n][22:0] != '0;
+  end
+
   always_comb begin
     sum_a_re    = '0;
     sum_a_im    = '0;
@@ -85,11 +95,11 @@
     for (int n = 0; n < LANES; n++) begin
       if (offset + 4'(n) < 4'd8) begin
         sum_a_re    = sum_a_re + CROSS_BITS'(signed'(cross_re[n]));
-        sum_a_im    = sum_a_im + CROSS_BITS'(signed'(cross_im[n]));
+        sum_a_im    = sum_a_im + CROSS_BITS'(signed'({lane_sign_im[n], cross_im[n]}));
         sum_a_power = sum_a_power + POWER_BITS'(power[n]);
       end else begin
         sum_b_re    = sum_b_re + CROSS_BITS'(signed'(cross_re[n]));
-        sum_b_im    = sum_b_im + CROSS_BITS'(signed'(cross_im[n]));
+        sum_b_im    = sum_b_im + CROSS_BITS'(signed'({lane_sign_im[n], cross_im[n]}));
         sum_b_power = sum_b_power + POWER_BITS'(power[n]);
       end
     end
@@ -138,6 +148,10 @@
   assign total_im    = (tree_start ? '0 : open_im) + tree_a_im;
   assign total_power = (tree_start ? '0 : open_power) + tree_a_power;
 
+  logic total_sign_im;
+
+  assign total_sign_im = total_im[CROSS_BITS-1] && total_im[CROSS_BITS-2:0] != '0;
+
   always_ff @(posedge clk) begin
     if (tree_valid) begin
       if (!tree_close) begin
@@ -256,7 +270,7 @@
   always_ff @(posedge clk) begin
     if (update) begin
       delta_re    <= 40'(total_re);
-      delta_im    <= 40'(total_im);
+      delta_im    <= {{(40 - CROSS_BITS){total_sign_im}}, total_im};
       delta_power <= 40'(total_power);
     end else if (sweep_rdata) begin
       delta_re    <= cross_rdata[39:0];
--- a/rtl/iqme_lane.sv
+++ b/rtl/iqme_lane.sv
@@ -60,8 +60,9 @@
     square_d   <= d * d;
   end
 
-  // Every square is at most 2^22 and both cross parts stay inside 24 bits,
-  // so the products and sums need no wider arithmetic.
+  // Every square is at most 2^22. The real cross part stays inside 24 bits,
+  // and the imaginary part's one value past them, +2^23, comes out as -2^23,
+  // which the accumulator reads back as +2^23.
   always_ff @(posedge clk) begin
     cross_re <= product_ac - product_bd;
     cross_im <= product_ad + product_bc;
