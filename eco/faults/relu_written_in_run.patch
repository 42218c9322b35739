deliberate test bug: RELU is written in any run state, so a write of
SHIFT during a run sets it while the shift field is dropped

diff -ruN a/build/relu/src/rtl/pim_register_file.sv b/build/relu/src/rtl/pim_register_file.sv
--- a/build/relu/src/rtl/pim_register_file.sv
+++ b/build/relu/src/rtl/pim_register_file.sv
@@ -90,7 +90,6 @@
       end
       if (write_en[REG_SHIFT]) begin
         shift <= write_value[REG_SHIFT][4:0];
-        relu <= write_value[REG_SHIFT][7];
       end
       for (int n = 0; n < 3; n++) begin
         if (write_en[REG_LOOP0_START + 2*n]) begin
@@ -103,6 +102,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      relu <= 1'b0;
+    end else if (write_en[REG_SHIFT]) begin
+      relu <= write_value[REG_SHIFT][7];
+    end
+  end
+
   assign ptr_write = write_en[REG_INSTR_PTR] & idle;
   assign ptr_value = write_value[REG_INSTR_PTR][4:0];
   assign byte_write = write_en[REG_INSTR_BYTE] & idle;
