diff -ruN a/rtl/pim_bank_pair.sv b/rtl/pim_bank_pair.sv
--- a/rtl/pim_bank_pair.sv
+++ b/rtl/pim_bank_pair.sv
@@ -21,6 +21,7 @@
   input  logic         bc_ro_acc,
   input  logic [1:0]   bc_ro_slice,
   input  logic [4:0]   bc_shift,
+  input  logic         bc_relu,
   input  logic         sel_wr,
   input  logic         sel_ro,
   output logic [255:0] ro_data,
@@ -50,6 +51,7 @@
   logic          capture_enable;
   logic          write_back_enable;
   logic [4:0]    shift;
+  logic          relu;
 
   logic          readout_select;
   logic          readout_acc;
@@ -81,6 +83,7 @@
     .bc_ro_acc         (bc_ro_acc),
     .bc_ro_slice       (bc_ro_slice),
     .bc_shift          (bc_shift),
+    .bc_relu           (bc_relu),
     .sel_wr            (sel_wr),
     .sel_ro            (sel_ro),
     .ram_read          (ram_read),
@@ -96,6 +99,7 @@
     .capture_enable    (capture_enable),
     .write_back_enable (write_back_enable),
     .shift             (shift),
+    .relu              (relu),
     .readout_select    (readout_select),
     .readout_acc       (readout_acc),
     .readout_slice     (readout_slice)
@@ -127,6 +131,7 @@
       .capture_enable    (capture_enable),
       .write_back_enable (write_back_enable),
       .shift             (shift),
+      .relu              (relu),
       .read_byte         (rd_data[8 * i +: 8]),
       .operand_byte      (operand_row[8 * i +: 8]),
       .write_back_byte   (wb_data[8 * i +: 8]),
diff -ruN a/rtl/pim_broadcast.sv b/rtl/pim_broadcast.sv
--- a/rtl/pim_broadcast.sv
+++ b/rtl/pim_broadcast.sv
@@ -20,6 +20,7 @@
   input  logic         ro_acc,
   input  logic [1:0]   ro_slice,
   input  logic [4:0]   shift,
+  input  logic         relu,
 
   output logic         bc_op_valid,
   output logic [1:0]   bc_op,
@@ -32,6 +33,7 @@
   output logic         bc_ro_acc,
   output logic [1:0]   bc_ro_slice,
   output logic [4:0]   bc_shift,
+  output logic         bc_relu,
   output logic [3:0]   sel_wr,
   output logic [3:0]   sel_ro
 );
@@ -64,6 +66,7 @@
     bc_ro_acc <= ro_acc;
     bc_ro_slice <= ro_slice;
     bc_shift <= shift;
+    bc_relu <= relu;
   end
 
   // half-row write data
diff -ruN a/rtl/pim_channel.sv b/rtl/pim_channel.sv
--- a/rtl/pim_channel.sv
+++ b/rtl/pim_channel.sv
@@ -83,6 +83,7 @@
   logic            abort;
   logic [4:0]      prog_last;
   logic [4:0]      shift;
+  logic            relu;
   logic [2:0][4:0] loop_start;
   logic [2:0][7:0] loop_count;
   logic            ptr_write;
@@ -145,6 +146,7 @@
   logic         bc_ro_acc [2];
   logic [1:0]   bc_ro_slice [2];
   logic [4:0]   bc_shift [2];
+  logic         bc_relu [2];
   logic [7:0]   sel_wr;
   logic [7:0]   sel_ro;
 
@@ -236,6 +238,7 @@
     .abort       (abort),
     .prog_last   (prog_last),
     .shift       (shift),
+    .relu        (relu),
     .loop_start  (loop_start),
     .loop_count  (loop_count),
     .ptr_write   (ptr_write),
@@ -340,6 +343,7 @@
     .ro_acc           (ro_acc),
     .ro_slice         (ro_slice),
     .shift            (shift),
+    .relu             (relu),
     .bc_op_valid      (bc_op_valid[0]),
     .bc_op            (bc_op[0]),
     .bc_close         (bc_close[0]),
@@ -351,6 +355,7 @@
     .bc_ro_acc        (bc_ro_acc[0]),
     .bc_ro_slice      (bc_ro_slice[0]),
     .bc_shift         (bc_shift[0]),
+    .bc_relu          (bc_relu[0]),
     .sel_wr           (sel_wr[3:0]),
     .sel_ro           (sel_ro[3:0])
   );
@@ -373,6 +378,7 @@
     .ro_acc           (ro_acc),
     .ro_slice         (ro_slice),
     .shift            (shift),
+    .relu             (relu),
     .bc_op_valid      (bc_op_valid[1]),
     .bc_op            (bc_op[1]),
     .bc_close         (bc_close[1]),
@@ -384,6 +390,7 @@
     .bc_ro_acc        (bc_ro_acc[1]),
     .bc_ro_slice      (bc_ro_slice[1]),
     .bc_shift         (bc_shift[1]),
+    .bc_relu          (bc_relu[1]),
     .sel_wr           (sel_wr[7:4]),
     .sel_ro           (sel_ro[7:4])
   );
@@ -408,6 +415,7 @@
       .bc_ro_acc     (bc_ro_acc[SIDE]),
       .bc_ro_slice   (bc_ro_slice[SIDE]),
       .bc_shift      (bc_shift[SIDE]),
+      .bc_relu       (bc_relu[SIDE]),
       .sel_wr        (sel_wr[p]),
       .sel_ro        (sel_ro[p]),
       .ro_data       (ro_data[p]),
diff -ruN a/rtl/pim_lane.sv b/rtl/pim_lane.sv
--- a/rtl/pim_lane.sv
+++ b/rtl/pim_lane.sv
@@ -3,7 +3,7 @@
 // the low (unsigned) and high (signed) nibbles of the operand byte, then
 // summed. The accumulator adds the product, or loads it on a MUL, and the
 // requantized sum goes to the holding byte, which a write-back copies to the
-// port register.
+// port register. With relu set, a negative result enters the holding byte as zero.
 
 module pim_lane (
   input  logic        clk,
@@ -18,6 +18,7 @@
   input  logic        capture_enable,
   input  logic        write_back_enable,
   input  logic [4:0]  shift,
+  input  logic        relu,
 
   input  logic [7:0]  read_byte,
   input  logic [7:0]  operand_byte,
@@ -41,6 +42,11 @@
   logic [15:0] product;
   logic [31:0] product_extended;
   logic [7:0]  requantized;
+  logic [7:0]  rectified;
+
+  // The holding byte's input of release 1.0, kept as a net so that the ReLU can be added to
+  // the 1.0 layout behind it
+  (* keep *) logic [7:0] holding_next;
 
   // Read port register
   pim_clock_gate u_column_gate (
@@ -116,11 +122,14 @@
     .gated_clk   (capture_clk)
   );
 
+  assign holding_next = rst_n ? requantized : 8'h00;
+  assign rectified = (relu & holding_next[7]) ? 8'h00 : holding_next;
+
   always_ff @(posedge capture_clk) begin
     if (!rst_n) begin
       holding_byte <= '0;
     end else begin
-      holding_byte <= requantized;
+      holding_byte <= rectified;
     end
   end
 
diff -ruN a/rtl/pim_register_file.sv b/rtl/pim_register_file.sv
--- a/rtl/pim_register_file.sv
+++ b/rtl/pim_register_file.sv
@@ -28,6 +28,7 @@
   output logic            abort,
   output logic [4:0]      prog_last,
   output logic [4:0]      shift,
+  output logic            relu,
   output logic [2:0][4:0] loop_start,
   output logic [2:0][7:0] loop_count,
   output logic            ptr_write,
@@ -45,6 +46,10 @@
   localparam int REG_INSTR_PTR = 10;
   localparam int REG_INSTR_BYTE = 11;
   localparam int REG_COUNT = 12;
+  localparam int REG_FEATURES = 12;
+
+  // FEATURES bit 0: the requantizer has the ReLU
+  localparam logic [7:0] FEATURES = 8'h01;
 
   logic [REG_COUNT-1:0] mrw_hit;
   logic [REG_COUNT-1:0] ring_hit;
@@ -76,6 +81,7 @@
     if (!rst_n) begin
       prog_last <= '0;
       shift <= '0;
+      relu <= 1'b0;
       loop_start <= '0;
       loop_count <= '0;
     end else if (idle) begin
@@ -84,6 +90,7 @@
       end
       if (write_en[REG_SHIFT]) begin
         shift <= write_value[REG_SHIFT][4:0];
+        relu <= write_value[REG_SHIFT][7];
       end
       for (int n = 0; n < 3; n++) begin
         if (write_en[REG_LOOP0_START + 2*n]) begin
@@ -120,7 +127,7 @@
       7'(REG_CTRL): read_data = {7'b0, run_active};
       7'(REG_ERR): read_data = {1'b0, err};
       7'(REG_PROG_LAST): read_data = {3'b0, prog_last};
-      7'(REG_SHIFT): read_data = {3'b0, shift};
+      7'(REG_SHIFT): read_data = {relu, 2'b0, shift};
       7'(REG_LOOP0_START): read_data = {3'b0, loop_start[0]};
       7'(REG_LOOP0_START + 1): read_data = loop_count[0];
       7'(REG_LOOP0_START + 2): read_data = {3'b0, loop_start[1]};
@@ -128,6 +135,7 @@
       7'(REG_LOOP0_START + 4): read_data = {3'b0, loop_start[2]};
       7'(REG_LOOP0_START + 5): read_data = loop_count[2];
       7'(REG_INSTR_PTR): read_data = {3'b0, instr_ptr};
+      7'(REG_FEATURES): read_data = FEATURES;
       default: read_data = '0;
     endcase
   end
diff -ruN a/rtl/pim_step_control.sv b/rtl/pim_step_control.sv
--- a/rtl/pim_step_control.sv
+++ b/rtl/pim_step_control.sv
@@ -23,6 +23,7 @@
   input  logic         bc_ro_acc,
   input  logic [1:0]   bc_ro_slice,
   input  logic [4:0]   bc_shift,
+  input  logic         bc_relu,
   input  logic         sel_wr,
   input  logic         sel_ro,
 
@@ -40,6 +41,7 @@
   output logic         capture_enable,
   output logic         write_back_enable,
   output logic [4:0]   shift,
+  output logic         relu,
 
   output logic         readout_select,
   output logic         readout_acc,
@@ -94,6 +96,7 @@
     readout_acc <= bc_ro_acc;
     readout_slice <= bc_ro_slice;
     shift <= bc_shift;
+    relu <= bc_relu;
   end
 
   pim_clock_gate u_write_gate (
