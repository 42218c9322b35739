deliberate test bug: the ring read of SHIFT returns the shift field
alone, without RELU in bit 7

diff -ruN a/build/relu/src/rtl/pim_register_file.sv b/build/relu/src/rtl/pim_register_file.sv
--- a/build/relu/src/rtl/pim_register_file.sv
+++ b/build/relu/src/rtl/pim_register_file.sv
@@ -127,7 +127,7 @@
       7'(REG_CTRL): read_data = {7'b0, run_active};
       7'(REG_ERR): read_data = {1'b0, err};
       7'(REG_PROG_LAST): read_data = {3'b0, prog_last};
-      7'(REG_SHIFT): read_data = {relu, 2'b0, shift};
+      7'(REG_SHIFT): read_data = {3'b0, shift};
       7'(REG_LOOP0_START): read_data = {3'b0, loop_start[0]};
       7'(REG_LOOP0_START + 1): read_data = loop_count[0];
       7'(REG_LOOP0_START + 2): read_data = {3'b0, loop_start[1]};
