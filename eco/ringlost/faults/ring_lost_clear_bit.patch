deliberate test bug: the clear of RING_LOST looks at bit 6 of the written
value, so a write of one to bit 7 leaves it set

diff -ruN a/build/ringlost/src/rtl/pim_register_file.sv b/build/ringlost/src/rtl/pim_register_file.sv
--- a/build/ringlost/src/rtl/pim_register_file.sv
+++ b/build/ringlost/src/rtl/pim_register_file.sv
@@ -134,7 +134,7 @@
   assign meeting = mrw_hit & ring_hit;
   assign byte_lost = mrw_hit[REG_INSTR_PTR] & ring_hit[REG_INSTR_BYTE] & ~fourth_byte;
   assign ring_lost_set = (|meeting[REG_ERR:REG_CTRL]) | (idle & ((|meeting[REG_INSTR_BYTE:REG_PROG_LAST]) | byte_lost));
-  assign ring_lost_clear = write_en[REG_ERR] & write_value[REG_ERR][7];
+  assign ring_lost_clear = write_en[REG_ERR] & write_value[REG_ERR][6];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
