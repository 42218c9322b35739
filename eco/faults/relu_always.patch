deliberate test bug: the lanes clamp every negative result to
zero, whether SHIFT.RELU is set or not

diff -ruN a/build/relu/src/rtl/pim_lane.sv b/build/relu/src/rtl/pim_lane.sv
--- a/build/relu/src/rtl/pim_lane.sv
+++ b/build/relu/src/rtl/pim_lane.sv
@@ -123,7 +123,7 @@
   );
 
   assign holding_next = rst_n ? requantized : 8'h00;
-  assign rectified = (relu & holding_next[7]) ? 8'h00 : holding_next;
+  assign rectified = holding_next[7] ? 8'h00 : holding_next;
 
   always_ff @(posedge capture_clk) begin
     if (!rst_n) begin
