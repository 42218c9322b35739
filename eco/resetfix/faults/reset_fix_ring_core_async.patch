deliberate test bug: the ring stop's view of the core reset leaves its
synchronizer from a register with asynchronous clear, as before the fix

diff -ruN a/build/resetfix/src/rtl/pim_channel.sv b/build/resetfix/src/rtl/pim_channel.sv
--- a/build/resetfix/src/rtl/pim_channel.sv
+++ b/build/resetfix/src/rtl/pim_channel.sv
@@ -177,7 +177,7 @@
     .rst_n_out (ring_rst_sync_n)
   );
 
-  pim_reset_sync_sampled u_ring_core_reset_sync (
+  pim_reset_sync u_ring_core_reset_sync (
     .clk       (ring_clk),
     .arst_n    (rst_n),
     .rst_n_out (ring_core_rst_n)
