diff -ruN a/rtl/pim_channel.sv b/rtl/pim_channel.sv
--- a/rtl/pim_channel.sv
+++ b/rtl/pim_channel.sv
@@ -168,13 +168,16 @@
   end
 
   // ring reset and the ring's view of the core reset
-  pim_reset_sync u_ring_reset_sync (
+  // The ring stop reads both as data in many registers, so each leaves its
+  // synchronizer from a register without asynchronous clear. A fall between
+  // two ring_clk edges then reaches all of them at the same edge.
+  pim_reset_sync_sampled u_ring_reset_sync (
     .clk       (ring_clk),
     .arst_n    (ring_rst_n),
     .rst_n_out (ring_rst_sync_n)
   );
 
-  pim_reset_sync u_ring_core_reset_sync (
+  pim_reset_sync_sampled u_ring_core_reset_sync (
     .clk       (ring_clk),
     .arst_n    (rst_n),
     .rst_n_out (ring_core_rst_n)
@@ -253,6 +256,7 @@
   pim_instr_buffer u_instr_buffer (
     .clk         (clk),
     .rst_n       (core_rst_n),
+    .write_rst_n (pair_rst_n),
     .scan_en     (scan_en),
     .ptr_write   (ptr_write),
     .ptr_value   (ptr_value),
diff -ruN a/rtl/pim_instr_buffer.sv b/rtl/pim_instr_buffer.sv
--- a/rtl/pim_instr_buffer.sv
+++ b/rtl/pim_instr_buffer.sv
@@ -3,9 +3,14 @@
 // bits are stored. The fourth write stores it in entry INSTR_PTR and moves
 // the pointer on. Each entry has its own clock gate. The sequencer reads with
 // a one-hot entry select, which keeps the read to an AND-OR tree.
+// The entries and the packer have no reset, and a core reset keeps what they
+// hold. They take no write from the first cycle after rst_n falls: their
+// enables read the reset stage that is low from then on (write_rst_n), which
+// is one cycle ahead of rst_n.
 module pim_instr_buffer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        write_rst_n,
   input  logic        scan_en,
 
   input  logic        ptr_write,
@@ -23,9 +28,13 @@
   logic [7:0]  low_byte;
   logic [3:0]  high_bits;
   logic        store;
+  logic        keep_write;
+  logic        keep_store;
   logic [31:0][11:0] entries;
 
   assign store = byte_write & (byte_count == 2'd3);
+  assign keep_write = byte_write & write_rst_n;
+  assign keep_store = store & write_rst_n;
   assign fourth_byte = byte_count == 2'd3;
 
   // pointer and byte count
@@ -46,10 +55,10 @@
 
   // packer, bytes 2 and 3 are not kept
   always_ff @(posedge clk) begin
-    if (byte_write && byte_count == 2'd0) begin
+    if (keep_write && byte_count == 2'd0) begin
       low_byte <= byte_value;
     end
-    if (byte_write && byte_count == 2'd1) begin
+    if (keep_write && byte_count == 2'd1) begin
       high_bits <= byte_value[3:0];
     end
   end
@@ -61,7 +70,7 @@
 
     pim_clock_gate u_gate (
       .clk         (clk),
-      .enable      (store && instr_ptr == 5'(e)),
+      .enable      (keep_store && instr_ptr == 5'(e)),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
diff -ruN a/rtl/pim_reset_sync_sampled.sv b/rtl/pim_reset_sync_sampled.sv
--- a/rtl/pim_reset_sync_sampled.sv
+++ b/rtl/pim_reset_sync_sampled.sv
@@ -0,0 +1,25 @@
+// Reset synchronizer whose output changes only on clock edges
+// The first register is cleared asynchronously and the second samples it, so that
+// the logic behind it sees the assertion from one clock edge, one cycle later than
+// an asynchronous clear would give, and the release as from pim_reset_sync.
+module pim_reset_sync_sampled (
+  input  logic clk,
+  input  logic arst_n,
+  output logic rst_n_out
+);
+
+  logic meta;
+
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
+      meta <= 1'b0;
+    end else begin
+      meta <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    rst_n_out <= meta;
+  end
+
+endmodule
