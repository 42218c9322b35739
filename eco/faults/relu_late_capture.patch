deliberate test bug: each lane takes bc_relu through an extra register
clocked by the holding row's capture gate, so a new RELU reaches the
holding row one close late

diff -ruN a/build/relu/src/rtl/pim_lane.sv b/build/relu/src/rtl/pim_lane.sv
--- a/build/relu/src/rtl/pim_lane.sv
+++ b/build/relu/src/rtl/pim_lane.sv
@@ -42,6 +42,7 @@
   logic [15:0] product;
   logic [31:0] product_extended;
   logic [7:0]  requantized;
+  logic        relu_stage;
 
   // Read port register
   pim_clock_gate u_column_gate (
@@ -107,7 +108,7 @@
   pim_requantizer u_requantizer (
     .accumulator (accumulator),
     .shift       (shift),
-    .relu        (relu),
+    .relu        (relu_stage),
     .result      (requantized)
   );
 
@@ -126,6 +127,10 @@
     end
   end
 
+  always_ff @(posedge capture_clk) begin
+    relu_stage <= relu;
+  end
+
   // Write-back port register
   pim_clock_gate u_write_back_gate (
     .clk         (clk),
