deliberate test bug: the ring reset leaves its synchronizer from a register
with asynchronous clear, as before the fix

diff -ruN a/build/resetfix/src/rtl/pim_channel.sv b/build/resetfix/src/rtl/pim_channel.sv
--- a/build/resetfix/src/rtl/pim_channel.sv
+++ b/build/resetfix/src/rtl/pim_channel.sv
@@ -171,7 +171,7 @@
   // The ring stop reads both as data in many registers, so each leaves its
   // synchronizer from a register without asynchronous clear. A fall between
   // two ring_clk edges then reaches all of them at the same edge.
-  pim_reset_sync_sampled u_ring_reset_sync (
+  pim_reset_sync u_ring_reset_sync (
     .clk       (ring_clk),
     .arst_n    (ring_rst_n),
     .rst_n_out (ring_rst_sync_n)
