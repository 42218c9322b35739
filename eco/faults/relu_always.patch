deliberate test bug: the requantizer clamps every negative result to
zero, whether SHIFT.RELU is set or not

diff -ruN a/build/relu/src/rtl/pim_requantizer.sv b/build/relu/src/rtl/pim_requantizer.sv
--- a/build/relu/src/rtl/pim_requantizer.sv
+++ b/build/relu/src/rtl/pim_requantizer.sv
@@ -42,6 +42,6 @@
   end
 
   // ReLU: a negative result has bit 7 set
-  assign result = (relu & saturated[7]) ? 8'h00 : saturated;
+  assign result = saturated[7] ? 8'h00 : saturated;
 
 endmodule
