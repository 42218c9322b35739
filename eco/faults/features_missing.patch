deliberate test bug: the ring read of FEATURES returns zero, as an
unlisted address

diff -ruN a/build/relu/src/rtl/pim_register_file.sv b/build/relu/src/rtl/pim_register_file.sv
--- a/build/relu/src/rtl/pim_register_file.sv
+++ b/build/relu/src/rtl/pim_register_file.sv
@@ -135,7 +135,6 @@
       7'(REG_LOOP0_START + 4): read_data = {3'b0, loop_start[2]};
       7'(REG_LOOP0_START + 5): read_data = loop_count[2];
       7'(REG_INSTR_PTR): read_data = {3'b0, instr_ptr};
-      7'(REG_FEATURES): read_data = FEATURES;
       default: read_data = '0;
     endcase
   end
