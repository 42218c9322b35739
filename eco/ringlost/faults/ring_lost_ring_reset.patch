deliberate test bug: the ring reset clears RING_LOST as well as the core
reset

diff -ruN a/build/ringlost/src/rtl/pim_channel.sv b/build/ringlost/src/rtl/pim_channel.sv
--- a/build/ringlost/src/rtl/pim_channel.sv
+++ b/build/ringlost/src/rtl/pim_channel.sv
@@ -220,6 +220,7 @@
   pim_register_file u_register_file (
     .clk         (clk),
     .rst_n       (core_rst_n),
+    .ring_rst_n  (ring_rst_sync_n),
     .mrw_valid   (mrw_valid),
     .mrw_addr    (mrw_addr),
     .mrw_data    (mrw_data),
diff -ruN a/build/ringlost/src/rtl/pim_register_file.sv b/build/ringlost/src/rtl/pim_register_file.sv
--- a/build/ringlost/src/rtl/pim_register_file.sv
+++ b/build/ringlost/src/rtl/pim_register_file.sv
@@ -6,6 +6,7 @@
 module pim_register_file (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            ring_rst_n,
 
   input  logic            mrw_valid,
   input  logic [6:0]      mrw_addr,
@@ -137,7 +138,7 @@
   assign ring_lost_clear = write_en[REG_ERR] & write_value[REG_ERR][7];
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !ring_rst_n) begin
       ring_lost <= 1'b0;
     end else begin
       ring_lost <= (ring_lost & ~ring_lost_clear) | ring_lost_set;
