deliberate test bug: lane 13 of each partition has its ReLU input tied
low, so its negative results pass with RELU set

diff -ruN a/build/relu/src/rtl/pim_bank_pair.sv b/build/relu/src/rtl/pim_bank_pair.sv
--- a/build/relu/src/rtl/pim_bank_pair.sv
+++ b/build/relu/src/rtl/pim_bank_pair.sv
@@ -131,7 +131,7 @@
       .capture_enable    (capture_enable),
       .write_back_enable (write_back_enable),
       .shift             (shift),
-      .relu              (relu),
+      .relu              (i == 13 ? 1'b0 : relu),
       .read_byte         (rd_data[8 * i +: 8]),
       .operand_byte      (operand_row[8 * i +: 8]),
       .write_back_byte   (wb_data[8 * i +: 8]),
