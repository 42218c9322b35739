deliberate test bug: RELU is left out of the core reset and keeps its
value through it

diff -ruN a/build/relu/src/rtl/pim_register_file.sv b/build/relu/src/rtl/pim_register_file.sv
--- a/build/relu/src/rtl/pim_register_file.sv
+++ b/build/relu/src/rtl/pim_register_file.sv
@@ -81,7 +81,6 @@
     if (!rst_n) begin
       prog_last <= '0;
       shift <= '0;
-      relu <= 1'b0;
       loop_start <= '0;
       loop_count <= '0;
     end else if (idle) begin
