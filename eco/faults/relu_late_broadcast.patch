deliberate test bug: bc_relu passes an extra register stage in the spine
broadcast and reaches the partitions one cycle after bc_shift. No port
shows it, because SHIFT is written only in IDLE and the first
holding-row load after a write ends at least nine cycles after the write
is on its port, long after bc_relu has settled. The patch is kept for
reference and is not listed under [[fault]].

diff -ruN a/build/relu/src/rtl/pim_broadcast.sv b/build/relu/src/rtl/pim_broadcast.sv
--- a/build/relu/src/rtl/pim_broadcast.sv
+++ b/build/relu/src/rtl/pim_broadcast.sv
@@ -39,6 +39,7 @@
 );
 
   logic data_clk;
+  logic relu_stage;
 
   // valid bits and selects
   always_ff @(posedge clk) begin
@@ -66,7 +67,8 @@
     bc_ro_acc <= ro_acc;
     bc_ro_slice <= ro_slice;
     bc_shift <= shift;
-    bc_relu <= relu;
+    relu_stage <= relu;
+    bc_relu <= relu_stage;
   end
 
   // half-row write data
