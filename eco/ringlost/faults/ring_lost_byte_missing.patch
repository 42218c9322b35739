deliberate test bug: a ring INSTR_BYTE lost to a mode-register INSTR_PTR
write does not set RING_LOST

diff -ruN a/build/ringlost/src/rtl/pim_register_file.sv b/build/ringlost/src/rtl/pim_register_file.sv
--- a/build/ringlost/src/rtl/pim_register_file.sv
+++ b/build/ringlost/src/rtl/pim_register_file.sv
@@ -133,7 +133,7 @@
   // bytes packed so far, so a ring byte that is not the fourth is lost to it.
   assign meeting = mrw_hit & ring_hit;
   assign byte_lost = mrw_hit[REG_INSTR_PTR] & ring_hit[REG_INSTR_BYTE] & ~fourth_byte;
-  assign ring_lost_set = (|meeting[REG_ERR:REG_CTRL]) | (idle & ((|meeting[REG_INSTR_BYTE:REG_PROG_LAST]) | byte_lost));
+  assign ring_lost_set = (|meeting[REG_ERR:REG_CTRL]) | (idle & (|meeting[REG_INSTR_BYTE:REG_PROG_LAST]));
   assign ring_lost_clear = write_en[REG_ERR] & write_value[REG_ERR][7];
 
   always_ff @(posedge clk) begin
