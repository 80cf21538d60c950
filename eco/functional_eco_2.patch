Functional ECO 2: a matrix write taken just before a clk reset, and ZERO_CHAINS during a solve.
The clk reset cleared matrix_write and the matrix port's chip and write enables after the command
crossing had acknowledged the write, so the element was lost with no flag; those registers now have
no reset, and command_received, which the reset clears, flushes them. The solver built its per-chain
bits in the register that the ring reads, so ZERO_CHAINS showed working values during a solve; the
bits are now built in the solver and copied to kept_chains with solve_done, at the edge that sets
STATUS.DONE.

--- a/rtl/iqme.sv
+++ b/rtl/iqme.sv
@@ -345,7 +345,7 @@
     .solve_start       (solve_start),
     .step              (solve_step),
     .solve_done        (solve_done),
-    .zero_chains       (zero_chains),
+    .kept_chains       (zero_chains),
     .zero_chain_event  (zero_chain_event),
     .snap_req          (snap_req),
     .snap_entry        (snap_entry),
--- a/rtl/iqme_registers.sv
+++ b/rtl/iqme_registers.sv
@@ -260,12 +260,11 @@
   assign {command_is_status, command_address, command_data} = command_clk;
 
   // A matrix write is carried out only while the block is idle, so a solve
-  // never mixes two matrices
+  // never mixes two matrices. The register has no reset: a write taken just
+  // before a clk reset still reaches the matrix, which the reset keeps, and
+  // command_received is cleared in the reset, which flushes it.
   always_ff @(posedge clk) begin
-    if (rst)
-      matrix_write <= 1'b0;
-    else
-      matrix_write <= command_received && !command_is_status && !busy;
+    matrix_write <= command_received && !command_is_status && !busy;
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/iqme_solver.sv
+++ b/rtl/iqme_solver.sv
@@ -12,7 +12,7 @@
   input  logic        solve_start,
   input  logic [8:0]  step,
   output logic        solve_done,
-  output logic [7:0]  zero_chains,
+  output logic [7:0]  kept_chains,
   output logic        zero_chain_event,
 
   output logic        snap_req,
@@ -111,6 +111,7 @@
   logic [23:0] cross_real;
   logic [23:0] cross_imaginary;
   logic        power_zero;
+  logic [7:0]  zero_chains;
 
   // Multiplier
   logic signed [24:0] multiplicand;
@@ -305,6 +306,14 @@
     end
   end
 
+  // ZERO_CHAINS changes once per solve, together with DONE
+  always_ff @(posedge clk) begin
+    if (rst)
+      kept_chains <= 8'd0;
+    else if (solve_done)
+      kept_chains <= zero_chains;
+  end
+
   // Coefficient, Newton steps
   // q = (P * Y) >> 23 and e = 2^17 - q, then Y = (Y * e) >> 16. Both steps
   // take their operand straight from the product, so each waits exactly the
@@ -343,14 +352,10 @@
                             && (projection_index == 5'd28 ? has_coefficient : has_projection);
   assign prefetch_address = {projection_subband, projection_index[4:2]} + 8'd1;
 
+  // A write that reaches the port in a clk reset is still carried out
   always_ff @(posedge clk) begin
-    if (rst) begin
-      matrix_ce <= 1'b0;
-      matrix_we <= 1'b0;
-    end else begin
-      matrix_ce <= matrix_write || prefetch_read;
-      matrix_we <= matrix_write;
-    end
+    matrix_ce <= matrix_write || (prefetch_read && !rst);
+    matrix_we <= matrix_write;
   end
 
   always_ff @(posedge clk) begin
