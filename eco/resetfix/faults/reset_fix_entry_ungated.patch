deliberate test bug: the buffer entries' clock gates take the fourth byte
without the reset gate

diff -ruN a/build/resetfix/src/rtl/pim_instr_buffer.sv b/build/resetfix/src/rtl/pim_instr_buffer.sv
--- a/build/resetfix/src/rtl/pim_instr_buffer.sv
+++ b/build/resetfix/src/rtl/pim_instr_buffer.sv
@@ -70,7 +70,7 @@
 
     pim_clock_gate u_gate (
       .clk         (clk),
-      .enable      (keep_store && instr_ptr == 5'(e)),
+      .enable      (store && instr_ptr == 5'(e)),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
