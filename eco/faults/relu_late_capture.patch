deliberate test bug: each lane takes bc_relu through an extra register
clocked by the holding row's capture gate, so a new RELU reaches the
holding row one close late

diff -ruN a/build/relu/src/rtl/pim_lane.sv b/build/relu/src/rtl/pim_lane.sv
--- a/build/relu/src/rtl/pim_lane.sv
+++ b/build/relu/src/rtl/pim_lane.sv
@@ -43,6 +43,7 @@
   logic [31:0] product_extended;
   logic [7:0]  requantized;
   logic [7:0]  rectified;
+  logic        relu_stage;
 
   // The holding byte's input of release 1.0, kept as a net so that the ReLU can be added to
   // the 1.0 layout behind it
@@ -123,7 +124,11 @@
   );
 
   assign holding_next = rst_n ? requantized : 8'h00;
-  assign rectified = (relu & holding_next[7]) ? 8'h00 : holding_next;
+  assign rectified = (relu_stage & holding_next[7]) ? 8'h00 : holding_next;
+
+  always_ff @(posedge capture_clk) begin
+    relu_stage <= relu;
+  end
 
   always_ff @(posedge capture_clk) begin
     if (!rst_n) begin
