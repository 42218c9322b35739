deliberate test bug: FEATURES reads 0x01 as on release 1.1, without bit 1

diff -ruN a/build/ringlost/src/rtl/pim_register_file.sv b/build/ringlost/src/rtl/pim_register_file.sv
--- a/build/ringlost/src/rtl/pim_register_file.sv
+++ b/build/ringlost/src/rtl/pim_register_file.sv
@@ -51,7 +51,7 @@
   localparam int REG_FEATURES = 12;
 
   // FEATURES bit 0: the requantizer has the ReLU, bit 1: ERR has RING_LOST
-  localparam logic [7:0] FEATURES = 8'h03;
+  localparam logic [7:0] FEATURES = 8'h01;
 
   logic [REG_COUNT-1:0] mrw_hit;
   logic [REG_COUNT-1:0] ring_hit;
