deliberate test bug: a ring write meeting a mode-register write of any
register sets RING_LOST, as if they addressed the same one

diff -ruN a/build/ringlost/src/rtl/pim_register_file.sv b/build/ringlost/src/rtl/pim_register_file.sv
--- a/build/ringlost/src/rtl/pim_register_file.sv
+++ b/build/ringlost/src/rtl/pim_register_file.sv
@@ -131,7 +131,7 @@
   // Program registers count only in IDLE: during a run both writes are
   // dropped and PROG_DROP reports them. A pointer write also discards the
   // bytes packed so far, so a ring byte that is not the fourth is lost to it.
-  assign meeting = mrw_hit & ring_hit;
+  assign meeting = {REG_COUNT{|mrw_hit}} & ring_hit;
   assign byte_lost = mrw_hit[REG_INSTR_PTR] & ring_hit[REG_INSTR_BYTE] & ~fourth_byte;
   assign ring_lost_set = (|meeting[REG_ERR:REG_CTRL]) | (idle & ((|meeting[REG_INSTR_BYTE:REG_PROG_LAST]) | byte_lost));
   assign ring_lost_clear = write_en[REG_ERR] & write_value[REG_ERR][7];
