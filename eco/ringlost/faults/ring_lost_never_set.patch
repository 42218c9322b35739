deliberate test bug: RING_LOST holds its clear but no meeting ever sets it

diff -ruN a/build/ringlost/src/rtl/pim_register_file.sv b/build/ringlost/src/rtl/pim_register_file.sv
--- a/build/ringlost/src/rtl/pim_register_file.sv
+++ b/build/ringlost/src/rtl/pim_register_file.sv
@@ -140,7 +140,7 @@
     if (!rst_n) begin
       ring_lost <= 1'b0;
     end else begin
-      ring_lost <= (ring_lost & ~ring_lost_clear) | ring_lost_set;
+      ring_lost <= ring_lost & ~ring_lost_clear;
     end
   end
 
