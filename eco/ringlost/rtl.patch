diff -ruN a/rtl/pim_channel.sv b/rtl/pim_channel.sv
--- a/rtl/pim_channel.sv
+++ b/rtl/pim_channel.sv
@@ -92,6 +92,7 @@
   logic [7:0]      byte_value;
   logic [7:0]      read_value;
   logic [4:0]      instr_ptr;
+  logic            fourth_byte;
   logic [11:0]     instruction;
 
   // sequencer
@@ -228,6 +229,7 @@
     .idle        (idle),
     .run_active  (run_active),
     .instr_ptr   (instr_ptr),
+    .fourth_byte (fourth_byte),
     .opw_drop    (opw_drop),
     .step_idle   (step_idle),
     .step_late   (step_late),
@@ -258,7 +260,8 @@
     .byte_value  (byte_value),
     .pc_select   (pc_select),
     .instruction (instruction),
-    .instr_ptr   (instr_ptr)
+    .instr_ptr   (instr_ptr),
+    .fourth_byte (fourth_byte)
   );
 
   pim_sequencer u_sequencer (
diff -ruN a/rtl/pim_instr_buffer.sv b/rtl/pim_instr_buffer.sv
--- a/rtl/pim_instr_buffer.sv
+++ b/rtl/pim_instr_buffer.sv
@@ -15,7 +15,8 @@
 
   input  logic [31:0] pc_select,
   output logic [11:0] instruction,
-  output logic [4:0]  instr_ptr
+  output logic [4:0]  instr_ptr,
+  output logic        fourth_byte
 );
 
   logic [1:0]  byte_count;
@@ -25,6 +26,7 @@
   logic [31:0][11:0] entries;
 
   assign store = byte_write & (byte_count == 2'd3);
+  assign fourth_byte = byte_count == 2'd3;
 
   // pointer and byte count
   always_ff @(posedge clk) begin
diff -ruN a/rtl/pim_register_file.sv b/rtl/pim_register_file.sv
--- a/rtl/pim_register_file.sv
+++ b/rtl/pim_register_file.sv
@@ -1,7 +1,8 @@
 // Core register map shared by the mode-register port and the ring.
 // Both writers are decoded in the same cycle. Where they address the same
 // register the mode-register write is taken and the ring write is dropped.
-// Program registers only change while the sequencer is idle.
+// Program registers only change while the sequencer is idle. A ring write
+// lost to the mode-register port sets ERR.RING_LOST (1.2).
 module pim_register_file (
   input  logic            clk,
   input  logic            rst_n,
@@ -16,6 +17,7 @@
   input  logic            idle,
   input  logic            run_active,
   input  logic [4:0]      instr_ptr,
+  input  logic            fourth_byte,
 
   input  logic            opw_drop,
   input  logic            step_idle,
@@ -48,8 +50,8 @@
   localparam int REG_COUNT = 12;
   localparam int REG_FEATURES = 12;
 
-  // FEATURES bit 0: the requantizer has the ReLU
-  localparam logic [7:0] FEATURES = 8'h01;
+  // FEATURES bit 0: the requantizer has the ReLU, bit 1: ERR has RING_LOST
+  localparam logic [7:0] FEATURES = 8'h03;
 
   logic [REG_COUNT-1:0] mrw_hit;
   logic [REG_COUNT-1:0] ring_hit;
@@ -59,6 +61,11 @@
   logic [6:0]           err;
   logic [6:0]           err_set;
   logic [6:0]           err_clear;
+  logic [REG_COUNT-1:0] meeting;
+  logic                 byte_lost;
+  logic                 ring_lost;
+  logic                 ring_lost_set;
+  logic                 ring_lost_clear;
 
   // write decode
   always_comb begin
@@ -120,12 +127,29 @@
     end
   end
 
+  // lost ring writes
+  // Program registers count only in IDLE: during a run both writes are
+  // dropped and PROG_DROP reports them. A pointer write also discards the
+  // bytes packed so far, so a ring byte that is not the fourth is lost to it.
+  assign meeting = mrw_hit & ring_hit;
+  assign byte_lost = mrw_hit[REG_INSTR_PTR] & ring_hit[REG_INSTR_BYTE] & ~fourth_byte;
+  assign ring_lost_set = (|meeting[REG_ERR:REG_CTRL]) | (idle & ((|meeting[REG_INSTR_BYTE:REG_PROG_LAST]) | byte_lost));
+  assign ring_lost_clear = write_en[REG_ERR] & write_value[REG_ERR][7];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ring_lost <= 1'b0;
+    end else begin
+      ring_lost <= (ring_lost & ~ring_lost_clear) | ring_lost_set;
+    end
+  end
+
   // ring read
   always_comb begin
     read_data = '0;
     case (ring_addr)
       7'(REG_CTRL): read_data = {7'b0, run_active};
-      7'(REG_ERR): read_data = {1'b0, err};
+      7'(REG_ERR): read_data = {ring_lost, err};
       7'(REG_PROG_LAST): read_data = {3'b0, prog_last};
       7'(REG_SHIFT): read_data = {relu, 2'b0, shift};
       7'(REG_LOOP0_START): read_data = {3'b0, loop_start[0]};
