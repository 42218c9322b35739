diff -ruN a/tb/pim_channel_tb.sv b/tb/pim_channel_tb.sv
--- a/tb/pim_channel_tb.sv
+++ b/tb/pim_channel_tb.sv
@@ -1191,7 +1191,7 @@
       // unused addresses and bits
       ring_write(7'h0c, 8'h55, status);
       mrw(7'h0d, 8'h66);
-      expect_reg(7'h0c, 0, "unused address");
+      expect_reg(REG_FEATURES, FEATURES_VALUE, "FEATURES after a write");
       expect_reg(7'h0d, 0, "unused address");
       expect_reg(7'h7f, 0, "unused address");
       ring_write(REG_PROG_LAST, 8'hff, status);
@@ -1971,6 +1971,386 @@
       idle(200);
     endtask
 
+    // ------------------------------------------------------------------
+    // release 1.1: the ReLU on write-back and FEATURES
+
+    // A test that follows another in the same run starts from a core reset
+    task begin_test();
+      if (model.cyc == 0) begin
+        start_up();
+      end else begin
+        core_reset(core_reset_min());
+        idle(4);
+        while (!model.core_ok_for_ring())
+          tick();
+      end
+    endtask
+
+    // the same byte in every lane of one row of every partition
+    task fill_row(int row, bit [7:0] value);
+      for (int p = 0; p < PARTS; p++) begin
+        write_full(p, row, {32{value}});
+        tick();
+      end
+    endtask
+
+    // random bytes from low to high in every lane of every partition
+    function bit [2047:0] column_in(int low, int high);
+      bit [2047:0] column;
+      for (int b = 0; b < 256; b++)
+        column[8*b+:8] = 8'(int'($urandom_range(high - low)) + low);
+      return column;
+    endfunction
+
+    // lane l of every partition takes pattern[l % size]
+    function bit [2047:0] column_of(bit [7:0] pattern[$]);
+      bit [2047:0] column;
+      for (int b = 0; b < 256; b++)
+        column[8*b+:8] = pattern[(b % 32) % pattern.size()];
+      return column;
+    endfunction
+
+    // every negative byte made zero
+    function bit [2047:0] clamp_negative(bit [2047:0] row);
+      for (int b = 0; b < 256; b++)
+        if (row[8*b+7])
+          row[8*b+:8] = 8'd0;
+      return row;
+    endfunction
+
+    task expect_rows(bit [2047:0] row, bit [2047:0] expected, string what);
+      for (int p = 0; p < PARTS; p++)
+        if (row[256*p+:256] !== expected[256*p+:256])
+          bench_fail($sformatf("%s: partition %0d wrote back %h, expected %h", what, p, row[256*p+:256],
+                               expected[256*p+:256]));
+    endtask
+
+    // Run the loaded program with a strobe in every cycle. Each MAC or MUL reads the next of
+    // columns (random ones after the last), and the row of each WB is taken from the write-back
+    // port in cycle t+5. With write_step set, SHIFT is written beside that strobe.
+    task run_columns(bit [2047:0] columns[$], output bit [2047:0] rows[$], input int write_step = -1,
+                     input bit [7:0] write_shift = 0);
+      longint wb_cycle[$];
+      int steps;
+      rows.delete();
+      steps = 0;
+      start_run();
+      while (model.next_state() == ISSUING || wb_cycle.size() > 0) begin
+        if (model.next_state() == ISSUING) begin
+          bit [1:0] op;
+          op = model.ibuf[model.pc][1:0];
+          if ((op == OP_MAC || op == OP_MUL) && columns.size() > 0)
+            plan_column(model.cyc + 5, columns.pop_front());
+          if (op == OP_WB)
+            wb_cycle.push_back(model.cyc + 5);
+          if (steps == write_step) begin
+            drv.mrw_valid = 1;
+            drv.mrw_addr = REG_SHIFT;
+            drv.mrw_data = write_shift;
+          end
+          drv.step = 1;
+          steps++;
+        end
+        tick();
+        if (wb_cycle.size() > 0 && model.cyc == wb_cycle[0]) begin
+          rows.push_back(bus.bank_wb_data);
+          void'(wb_cycle.pop_front());
+        end
+      end
+      wait_idle();
+    endtask
+
+    // one MUL closed by its flag, written back at the minimum gap of 6 steps
+    task close_one(int row, bit [7:0] shift, bit [2047:0] column, output bit [2047:0] written);
+      bit [11:0] words[$];
+      bit [2047:0] rows[$];
+      words = '{instr(OP_MUL, 6'(row), 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
+                instr(OP_WB)};
+      load_program(words);
+      configure(words.size() - 1, shift);
+      run_columns('{column}, rows);
+      written = rows.size() > 0 ? rows[0] : 'x;
+    endtask
+
+    // Results of a close with RELU set and clear, checked against the model in every cycle
+    // and, where the test chose every byte, against the expected row as well
+    task test_relu_data();
+      bit [11:0] words[$];
+      bit [2047:0] rows[$];
+      bit [2047:0] column;
+      bit [2047:0] written;
+      bit [7:0] pattern[$];
+      bit [7:0] shifts[$];
+      begin_test();
+      write_rows(0, 8);
+      fill_row(40, 8'h01);
+      fill_row(41, 8'h7f);
+      background_readout_pct = 30;
+
+      // negative results at every lane: kept with RELU clear, zero with it set, SHIFT 0
+      column = column_in(-128, -1);
+      close_one(40, 8'h00, column, written);
+      expect_rows(written, column, "negative results, RELU clear");
+      close_one(40, 8'h80, column, written);
+      expect_rows(written, '0, "negative results, RELU set");
+      column = column_in(-128, -1);
+      close_one(40, 8'h80, column, written);
+      expect_rows(written, '0, "other negative results, RELU set");
+
+      // zero and positive results pass unchanged
+      column = column_in(0, 127);
+      for (int b = 0; b < 256; b += 5)
+        column[8*b+:8] = 8'd0;
+      close_one(40, 8'h80, column, written);
+      expect_rows(written, column, "zero and positive results, RELU set");
+
+      // saturation: -128 becomes zero, 127 stays
+      pattern = '{8'h80, 8'h7f, 8'hfe, 8'h02, 8'hc0, 8'h40, 8'hff, 8'h01};
+      column = column_of(pattern);
+      close_one(41, 8'h00, column, written);
+      expect_rows(written, column_of('{8'h80, 8'h7f, 8'h80, 8'h7f, 8'h80, 8'h7f, 8'h81, 8'h7f}),
+                  "saturated results, RELU clear");
+      close_one(41, 8'h80, column, written);
+      expect_rows(written, column_of('{8'h00, 8'h7f, 8'h00, 8'h7f, 8'h00, 8'h7f, 8'h00, 8'h7f}),
+                  "saturated results, RELU set");
+      close_one(41, 8'h84, column_in(-128, -17), written);
+      expect_rows(written, '0, "saturated at -128 after a shift of 4, RELU set");
+
+      // rounding half up: -0.5 is zero already, -1.5 rounds to -1 and is clamped
+      pattern = '{8'hff, 8'h01, 8'hfe, 8'h02, 8'hfd, 8'h03, 8'h00, 8'h80};
+      column = column_of(pattern);
+      close_one(40, 8'h01, column, written);
+      expect_rows(written, column_of('{8'h00, 8'h01, 8'hff, 8'h01, 8'hff, 8'h02, 8'h00, 8'hc0}),
+                  "rounded results, shift 1, RELU clear");
+      close_one(40, 8'h81, column, written);
+      expect_rows(written, column_of('{8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h02, 8'h00, 8'h00}),
+                  "rounded results, shift 1, RELU set");
+      close_one(40, 8'h82, column, written);
+      expect_rows(written, column_of('{8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h01, 8'h00, 8'h00}),
+                  "rounded results, shift 2, RELU set");
+
+      // Back-to-back closes: tiles closed by the next MUL with a WB 5 steps after it, then five
+      // closes by flag in consecutive steps (six holding-row loads in a row) and a WB 6 steps
+      // after the last. Random rows and columns, readouts in every cycle.
+      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MAC, 2), instr(OP_MAC, 3), instr(OP_MAC, 4), instr(OP_WB),
+                instr(OP_MUL, 5), instr(OP_MAC, 6), instr(OP_MAC, 7), instr(OP_MAC, 0), instr(OP_MAC, 1), instr(OP_WB),
+                instr(OP_MUL, 2, 1), instr(OP_MUL, 3, 1), instr(OP_MAC, 4, 1), instr(OP_MUL, 5, 1), instr(OP_MUL, 6, 1),
+                instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_WB),
+                instr(OP_MUL, 7, 1, 3'b001)};
+      load_program(words);
+      background_readout_pct = 100;
+      shifts = '{8'h89, 8'h80, 8'h8b, 8'h09};
+      foreach (shifts[k]) begin
+        configure(words.size() - 1, shifts[k], 0, 2);
+        run_columns('{}, rows);
+        if (shifts[k][7])
+          foreach (rows[i])
+            if (clamp_negative(rows[i]) !== rows[i])
+              bench_fail($sformatf("a negative byte written back with SHIFT %02h", shifts[k]));
+      end
+      expect_err(0, "back-to-back closes");
+      background_readout_pct = 30;
+
+      // a sum left open by one run is closed by the next run's first MUL, with the RELU
+      // that stood when that run started
+      for (int relu_first = 0; relu_first < 2; relu_first++) begin
+        bit [7:0] first_shift;
+        bit [7:0] second_shift;
+        first_shift = relu_first ? 8'h80 : 8'h00;
+        second_shift = relu_first ? 8'h00 : 8'h80;
+        column = column_in(-128, -1);
+        words = '{instr(OP_MUL, 40)};
+        load_program(words);
+        configure(0, first_shift);
+        run_columns('{column}, rows);
+        words = '{instr(OP_MUL, 40), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_WB)};
+        load_program(words);
+        configure(words.size() - 1, second_shift);
+        run_columns('{column_in(-128, 127)}, rows);
+        expect_rows(rows[0], relu_first ? column : '0,
+                    $sformatf("sum left open with SHIFT %02h, closed with %02h", first_shift, second_shift));
+      end
+
+      // RELU written during a run is dropped: the run and the next keep it clear
+      words = '{instr(OP_MUL, 40, 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
+                instr(OP_WB, 0, 0, 3'b001)};
+      load_program(words);
+      configure(words.size() - 1, 8'h00, 0, 3);
+      column = column_in(-128, -1);
+      run_columns('{column, column, column, column}, rows, 2, 8'h80);
+      foreach (rows[i])
+        expect_rows(rows[i], column, "negative results with RELU written during the run");
+      expect_err(7'h02, "RELU written during a run");
+      expect_reg(REG_SHIFT, 8'h00, "SHIFT after a dropped write");
+      clear_err();
+      close_one(40, 8'h00, column, written);
+      expect_rows(written, column, "negative results after a dropped RELU write");
+      background_readout_pct = 0;
+      expect_err(0, "ReLU results");
+    endtask
+
+    // SHIFT.RELU and FEATURES from both ports: read back, dropped writes, two writers,
+    // resets, and FEATURES read in every run state
+    task test_relu_regs();
+      bit [11:0] words[$];
+      bit [2047:0] rows[$];
+      bit [2047:0] column;
+      bit [2047:0] written;
+      ring_status_e status;
+      bit [7:0] data;
+      longint request_ring;
+      longint request_cycle;
+      longint ring_before;
+      bit [2047:0] columns[$];
+      int id;
+      begin_test();
+      fill_row(40, 8'h01);
+
+      // read back from either writer, bits 6:5 unused
+      expect_reg(REG_FEATURES, FEATURES_VALUE, "FEATURES in IDLE");
+      expect_reg(REG_SHIFT, 8'h00, "SHIFT after reset");
+      mrw(REG_SHIFT, 8'h85);
+      expect_reg(REG_SHIFT, 8'h85, "SHIFT written with RELU from the command port");
+      ring_write(REG_SHIFT, 8'h03, status);
+      expect_reg(REG_SHIFT, 8'h03, "SHIFT written without RELU from the ring");
+      ring_write(REG_SHIFT, 8'h85, status);
+      expect_reg(REG_SHIFT, 8'h85, "SHIFT written with RELU from the ring");
+      ring_write(REG_SHIFT, 8'he4, status);
+      expect_reg(REG_SHIFT, 8'h84, "unused bits of SHIFT");
+      mrw(REG_SHIFT, 8'h7f);
+      expect_reg(REG_SHIFT, 8'h1f, "SHIFT written with bits 6:5 and without RELU");
+
+      // FEATURES is read only, and a write to it sets no error
+      ring_write(REG_FEATURES, 8'hfe, status);
+      mrw(REG_FEATURES, 8'h00);
+      expect_reg(REG_FEATURES, FEATURES_VALUE, "FEATURES after writes");
+      expect_reg(REG_SHIFT, 8'h1f, "SHIFT after writes to FEATURES");
+      expect_err(0, "writes to FEATURES");
+
+      // A probe during a run: the run waits for strobes that never come, so it stays
+      // ISSUING over each whole transfer. FEATURES reads 1, a RELU write from either port
+      // is dropped and sets PROG_DROP, and SHIFT reads back unchanged.
+      mrw(REG_SHIFT, 8'h00);
+      words.delete();
+      for (int i = 0; i < 8; i++)
+        words.push_back(instr(OP_MAC, 40));
+      load_program(words);
+      mrw(REG_PROG_LAST, 8'd7);
+      start_run();
+      drv.step = 1;
+      tick();
+      expect_reg(REG_FEATURES, FEATURES_VALUE, "FEATURES in ISSUING");
+      expect_reg(REG_CTRL, 8'h01, "run waiting for strobes");
+      ring_write(REG_SHIFT, 8'h80, status);
+      if (status != RING_DONE)
+        bench_fail("probe write during a run not answered");
+      expect_err(7'h02, "probe write from the ring during a run");
+      expect_reg(REG_SHIFT, 8'h00, "SHIFT after a probe write during a run");
+      clear_err();
+      mrw(REG_SHIFT, 8'h81);
+      expect_err(7'h02, "RELU written from the command port during a run");
+      expect_reg(REG_SHIFT, 8'h00, "SHIFT after a dropped command port write");
+      expect_reg(REG_FEATURES, FEATURES_VALUE, "FEATURES after the probe");
+      mrw(REG_CTRL, 8'h02);
+      wait_idle();
+      clear_err();
+      column = column_in(-128, -1);
+      close_one(40, 8'h00, column, written);
+      expect_rows(written, column, "negative results after the dropped probes");
+
+      // Two writers on SHIFT in one cycle: the mode-register write is taken in every cycle
+      // of the ring write, which is dropped and still answered
+      for (int ring_relu = 1; ring_relu >= 0; ring_relu--) begin
+        bit [7:0] ring_value;
+        bit [7:0] port_value;
+        ring_value = ring_relu ? 8'h80 : 8'h00;
+        port_value = ring_relu ? 8'h00 : 8'h80;
+        id = ring_push(local_request(1, REG_SHIFT, ring_value));
+        while (model.status_of(id) == RING_PENDING) begin
+          drv.mrw_valid = 1;
+          drv.mrw_addr = REG_SHIFT;
+          drv.mrw_data = port_value;
+          tick();
+        end
+        if (model.status_of(id) != RING_DONE)
+          bench_fail("ring write of SHIFT beside a mode-register write not answered normally");
+        expect_reg(REG_SHIFT, port_value, "SHIFT written from both ports");
+        expect_err(0, "SHIFT written from both ports");
+        words = '{instr(OP_MUL, 40, 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
+                  instr(OP_WB)};
+        load_program(words);
+        mrw(REG_PROG_LAST, 8'(words.size() - 1));
+        column = column_in(-128, -1);
+        run_columns('{column}, rows);
+        expect_rows(rows[0], ring_relu ? column : '0, "results after SHIFT written from both ports");
+      end
+
+      // an abort and a ring reset mid-run leave RELU: the closes after them are clamped
+      mrw(REG_SHIFT, 8'h80);
+      words = '{instr(OP_MUL, 40, 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
+                instr(OP_WB, 0, 0, 3'b001)};
+      load_program(words);
+      configure(words.size() - 1, 8'h80, 0, 15);
+      start_run();
+      drv.step = 1;
+      tick();
+      mrw(REG_CTRL, 8'h02);
+      wait_idle();
+      expect_reg(REG_SHIFT, 8'h80, "SHIFT after an abort");
+      ring_before = model.rcyc;
+      ring_reset_request = 4;
+      column = column_in(-128, -1);
+      columns.delete();
+      repeat (16) columns.push_back(column);
+      run_columns(columns, rows);
+      if (model.ring_fall_rcyc <= ring_before || model.ring_in_reset)
+        bench_fail("the ring reset did not come and go within the run");
+      foreach (rows[i])
+        expect_rows(rows[i], '0, "negative results with RELU set through a ring reset");
+      while (model.ring_in_reset || model.rcyc < model.ring_rel_rcyc + 2)
+        tick();
+      expect_reg(REG_SHIFT, 8'h80, "SHIFT after a ring reset");
+      expect_err(0, "abort and ring reset");
+
+      // a core reset clears RELU and SHIFT
+      core_reset(core_reset_min());
+      idle(4);
+      while (!model.core_ok_for_ring())
+        tick();
+      expect_reg(REG_SHIFT, 8'h00, "SHIFT after a core reset");
+      expect_reg(REG_FEATURES, FEATURES_VALUE, "FEATURES after a core reset");
+      load_program(words);
+      mrw(REG_PROG_LAST, 8'(words.size() - 1));
+      run_columns('{column}, rows);
+      expect_rows(rows[0], column, "negative results after a core reset");
+
+      // FEATURES read while DRAINING: the run stays ISSUING until an abort, which is swept
+      // two cycles at a time across the first 45 ns of the ring read, so that the core's
+      // access falls in the eight cycles of DRAINING in some of them
+      words.delete();
+      for (int i = 0; i < 8; i++)
+        words.push_back(instr(OP_MAC, 40));
+      load_program(words);
+      configure(7, 8'h85);
+      for (int offset = 0; offset <= cycles_for(45 * FS_PER_NS); offset += 2) begin
+        start_run();
+        request_ring = model.rcyc + 1;
+        id = ring_push(local_request(0, REG_FEATURES, 0), request_ring);
+        while (ring_queue.size() > 0)
+          tick();
+        request_cycle = model.cyc;
+        tick_until(request_cycle + offset);
+        mrw(REG_CTRL, 8'h02);
+        ring_wait(id);
+        data = model.ring_result.exists(id) ? model.ring_result[id] : 8'h00;
+        if (model.status_of(id) != RING_DONE || data != FEATURES_VALUE)
+          bench_fail($sformatf("FEATURES read with an abort %0d cycles after the request: %s, %02h", offset,
+                               model.status_of(id).name(), data));
+        wait_idle();
+      end
+      expect_reg(REG_SHIFT, 8'h85, "SHIFT after the sweep");
+      expect_err(0, "RELU and FEATURES registers");
+    endtask
 
     function new(virtual pim_channel_tb_bus bus_handle);
       bus = bus_handle;
@@ -1978,11 +2358,25 @@
       drv = '0;
     endfunction
 
-    task run(string name);
-      test_name = name;
+    // A run may name several tests, separated by commas, which follow one another
+    task run(string names);
+      string name;
+      int from;
+      test_name = names;
       fork
         ring_thread();
       join_none
+      from = 0;
+      for (int i = 0; i <= names.len(); i++) begin
+        if (i < names.len() && names.getc(i) != ",")
+          continue;
+        name = names.substr(from, i - 1);
+        from = i + 1;
+        run_one(name);
+      end
+    endtask
+
+    task run_one(string name);
       case (name)
         "workload": test_workload();
         "latency": test_latency();
@@ -1996,6 +2390,8 @@
         "ring_xfer_reset": test_ring_xfer_reset();
         "dr_cases": test_dr_cases();
         "random": test_random();
+        "relu_data": test_relu_data();
+        "relu_regs": test_relu_regs();
         default: bench_fail($sformatf("no test named %s", name));
       endcase
       idle(20);
diff -ruN a/tb/pim_model.sv b/tb/pim_model.sv
--- a/tb/pim_model.sv
+++ b/tb/pim_model.sv
@@ -21,6 +21,11 @@
   localparam bit [6:0] REG_LOOP2_COUNT = 7'h09;
   localparam bit [6:0] REG_INSTR_PTR = 7'h0A;
   localparam bit [6:0] REG_INSTR_BYTE = 7'h0B;
+  localparam bit [6:0] REG_FEATURES = 7'h0C;
+
+  // SHIFT.RELU and the FEATURES word of a block with the ReLU
+  localparam int SHIFT_RELU = 7;
+  localparam bit [7:0] FEATURES_VALUE = 8'h01;
 
   // ERR bits
   localparam int ERR_OPW_DROP = 0;
@@ -101,6 +106,11 @@
     return result[7:0];
   endfunction
 
+  // With RELU set a negative result enters the holding row as zero
+  function automatic bit [7:0] activate(bit [7:0] result, bit relu);
+    return relu && result[7] ? 8'd0 : result;
+  endfunction
+
   class pim_model;
 
     // loop bounds held in variables, so that simulators keep the loops rolled
@@ -123,6 +133,7 @@
     // registers
     bit [4:0] prog_last;
     bit [4:0] shift_amount;
+    bit relu;
     bit [4:0] instr_ptr;
     bit [4:0] loop_start[3];
     bit [7:0] loop_count[3];
@@ -309,6 +320,7 @@
     function void reset_core_state();
       prog_last = 0;
       shift_amount = 0;
+      relu = 0;
       instr_ptr = 0;
       for (int i = 0; i < 3; i++) begin
         loop_start[i] = 0;
@@ -388,7 +400,7 @@
         REG_CTRL: return {7'd0, state != IDLE};
         REG_ERR: return {1'b0, err};
         REG_PROG_LAST: return {3'd0, prog_last};
-        REG_SHIFT: return {3'd0, shift_amount};
+        REG_SHIFT: return {relu, 2'd0, shift_amount};
         REG_LOOP0_START: return {3'd0, loop_start[0]};
         REG_LOOP0_COUNT: return loop_count[0];
         REG_LOOP1_START: return {3'd0, loop_start[1]};
@@ -396,6 +408,7 @@
         REG_LOOP2_START: return {3'd0, loop_start[2]};
         REG_LOOP2_COUNT: return loop_count[2];
         REG_INSTR_PTR: return {3'd0, instr_ptr};
+        REG_FEATURES: return FEATURES_VALUE;
         default: return 8'd0;
       endcase
     endfunction
@@ -450,7 +463,7 @@
     function void load_holding_rows();
       for (int p = 0; p < part_count; p++)
         for (int l = 0; l < lane_count; l++) begin
-          hold[p][l] = requantize(acc[p][l], shift_amount);
+          hold[p][l] = activate(requantize(acc[p][l], shift_amount), relu);
           hold_known[p][l] = acc_known[p][l];
         end
     endfunction
@@ -554,7 +567,10 @@
         end else begin
           case (addr)
             REG_PROG_LAST: prog_last = data[4:0];
-            REG_SHIFT: shift_amount = data[4:0];
+            REG_SHIFT: begin
+              shift_amount = data[4:0];
+              relu = data[SHIFT_RELU];
+            end
             REG_LOOP0_START: loop_start[0] = data[4:0];
             REG_LOOP0_COUNT: loop_count[0] = data;
             REG_LOOP1_START: loop_start[1] = data[4:0];
