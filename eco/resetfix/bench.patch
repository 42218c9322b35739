diff -ruN a/tb/pim_channel_tb.sv b/tb/pim_channel_tb.sv
--- a/tb/pim_channel_tb.sv
+++ b/tb/pim_channel_tb.sv
@@ -152,6 +152,9 @@
     bit core_reset_active = 0;
     int core_reset_left = 0;
 
+    // a fall of rst_n placed inside a cycle, at this time in femtoseconds (0: at the negedge)
+    longint rst_fall_fs = 0;
+
     // operand rows as written by the bench, for checks independent of the model
     bit [255:0] written_row[PARTS][ROWS];
 
@@ -260,7 +263,8 @@
       end
       if (model.verbose > 0 && bus.rst_n !== drv.rst_n)
         $display("core %0d ring %0d: rst_n %b", model.cyc, model.rcyc, drv.rst_n);
-      bus.rst_n = drv.rst_n;
+      if (drv.rst_n || now_fs() >= rst_fall_fs)
+        bus.rst_n = drv.rst_n;
       bus.cmd_mrw_valid = drv.mrw_valid;
       bus.cmd_mrw_addr = drv.mrw_addr;
       bus.cmd_mrw_data = drv.mrw_data;
@@ -507,7 +511,8 @@
         model.ring_check(out);
 
         // ring reset, held for whole ring cycles
-        if (ring_rst_level && ring_reset_request > 0 && !(model.lt_active && model.lt_write)) begin
+        if (ring_rst_level && ring_reset_request > 0 && !(model.lt_active && model.lt_write)
+            && !model.ring_write_waiting()) begin
           ring_reset_left = ring_reset_request;
           ring_reset_request = 0;
           ring_rst_level = 0;
@@ -2730,6 +2735,200 @@
       model.access_delay = -1;
     endtask
 
+    // ------------------------------------------------------------------
+    // release 1.2.1: a core reset keeps the instruction buffer
+
+    // the time at a fraction of a coming cycle (0: the cycle now), on an even femtosecond
+    function longint time_in_cycle(int ahead, real phase);
+      longint start;
+      longint stop;
+      start = clk_edge_fs(clk_edges - 1 + 2 * ahead);
+      stop = clk_edge_fs(clk_edges + 1 + 2 * ahead);
+      return 2 * ((start + longint'(phase * real'(stop - start))) / 2);
+    endfunction
+
+    // femtoseconds from a time to the nearest ring_clk rising edge
+    function longint ring_rise_distance_fs(longint time_fs);
+      longint since;
+      since = (time_fs - ring_edge_fs(1)) % (2 * RING_HALF_FS);
+      if (since < 0)
+        since += 2 * RING_HALF_FS;
+      return since < RING_HALF_FS ? since : 2 * RING_HALF_FS - since;
+    endfunction
+
+    // rst_n falls at a time inside a coming cycle rather than at its negedge; the test sets
+    // drv.rst_n low for that cycle as usual
+    task fall_at(longint time_fs);
+      rst_fall_fs = time_fs;
+      fork
+        begin
+          #(real'(rst_fall_fs - now_fs()) * 1.0e-6);
+          bus.rst_n = 1'b0;
+        end
+      join_none
+    endtask
+
+    // Entry 'entry' holds a MUL of its own row. The pointer and bytes 0 to 2 of a MUL of row
+    // entry+9 go in on the command port in cycles X-4 to X-1, rst_n falls at 'phase' of cycle
+    // X, and the fourth byte comes in cycle X+'late', from the command port or as a ring write
+    // aimed at that core cycle. The run that follows issues every entry once.
+    task reset_byte_case(int entry, int late, real phase, bit from_ring);
+      bit [11:0] word;
+      bit [7:0] bytes[4];
+      longint cycle_x;
+      longint fall_fs;
+      real fall_phase;
+      longint issued_before;
+      int errors_before;
+      int id;
+      string how;
+      word = instr(OP_MUL, 6'(entry + 9));
+      bytes = '{word[7:0], {4'd0, word[11:8]}, 8'd0, 8'd0};
+      errors_before = model.errors + bench_errors;
+      id = -1;
+      how = "on the command port";
+      if (from_ring) begin
+        longint ring_cycle;
+        longint access;
+        longint edge_fs;
+        ring_stop_free();
+        ring_cycle = model.rcyc + 2;
+        access = clk_cycle_after_ring(ring_cycle + 1) + model.access_delay;
+        cycle_x = access - late;
+        id = ring_push(local_request(1, REG_INSTR_BYTE, bytes[3]), ring_cycle);
+        tick_until(cycle_x - 4);
+        if (model.cyc != cycle_x - 4)
+          bench_fail($sformatf("reset_byte: the ring write is aimed too close, at cycle %0d", access));
+        // The stop must have taken the request before rst_n falls, so in cycle X the fall
+        // comes after the ring edge that judges it.
+        edge_fs = ring_edge_fs(2 * (ring_cycle + 1) + 1);
+        fall_fs = time_in_cycle(4, phase);
+        if (fall_fs <= edge_fs)
+          fall_fs = 2 * ((edge_fs + time_in_cycle(5, 0.0)) / 4);
+        how = $sformatf("from the ring, taken by the core in cycle %0d", access);
+      end else begin
+        // keep the fall and the negedge of cycle X away from ring_clk edges
+        while (ring_rise_distance_fs(time_in_cycle(4, phase)) < 2 * FS_PER_NS
+               || ring_rise_distance_fs(time_in_cycle(4, 0.5)) < 2 * FS_PER_NS)
+          tick();
+        cycle_x = model.cyc + 4;
+        fall_fs = time_in_cycle(4, phase);
+      end
+      fall_phase = real'(fall_fs - time_in_cycle(4, 0.0)) / real'(clk_period_fs);
+
+      fall_at(fall_fs);
+      mrw(REG_INSTR_PTR, 8'(entry));
+      for (int b = 0; b < 3; b++)
+        mrw(REG_INSTR_BYTE, bytes[b]);
+      drv.rst_n = 0;
+      for (int c = 0; c <= core_reset_min(); c++) begin
+        if (!from_ring && c == late) begin
+          drv.mrw_valid = 1;
+          drv.mrw_addr = REG_INSTR_BYTE;
+          drv.mrw_data = bytes[3];
+        end
+        tick();
+      end
+      drv.rst_n = 1;
+      rst_fall_fs = 0;
+      tick();
+      idle(4);
+      if (from_ring) begin
+        ring_wait(id);
+        if (model.status_of(id) != RING_REFUSED && model.status_of(id) != RING_DONE)
+          bench_fail($sformatf("reset_byte: ring write across the core reset ended %s", model.status_of(id).name()));
+        how = $sformatf("%s, %s", how, model.status_of(id).name());
+      end
+
+      // Every entry once, with an accumulator readout in every cycle. Each product stays in
+      // the accumulators for one cycle, so one readout sees the row that each MUL read.
+      mrw(REG_PROG_LAST, 8'd31);
+      issued_before = model.issued;
+      start_run();
+      for (int c = 0; c < 48; c++) begin
+        drv.step = model.next_state() == ISSUING;
+        readout(c % PARTS, 1, $urandom_range(3));
+        tick();
+      end
+      wait_idle();
+      if (model.issued - issued_before != 32)
+        bench_fail($sformatf("reset_byte: %0d steps issued, expected 32", model.issued - issued_before));
+      $display("reset_byte: rst_n falls at %.2f of cycle X = %0d, fourth byte for entry %0d in cycle X+%0d %s: entry %0d expected to keep MUL of row %0d, %0d errors",
+               fall_phase, cycle_x, entry,
+               late, how, entry, entry, model.errors + bench_errors - errors_before);
+
+      // the entry written again, so that a lost case does not spill into the next
+      load_program('{instr(OP_MUL, 6'(entry))}, entry);
+    endtask
+
+    task test_reset_byte();
+      bit [11:0] words[$];
+      real phases[5];
+      int count;
+      begin_test();
+      write_rows(0, 41);
+      for (int e = 0; e < 32; e++)
+        words.push_back(instr(OP_MUL, 6'(e)));
+      load_program(words);
+      phases = '{0.1, 0.3, 0.5, 0.7, 0.9};
+      count = 0;
+      for (int late = 0; late < 3; late++)
+        foreach (phases[i]) begin
+          reset_byte_case((3 + 5 * count) % 32, late, phases[i], 0);
+          count++;
+        end
+
+      // the fourth byte from the ring, taken in cycle X+1 or X+2
+      measure_access_delay();
+      for (int late = 1; late < 3; late++)
+        for (int i = 0; i < 2; i++) begin
+          reset_byte_case((3 + 5 * count) % 32, late, i == 0 ? 0.2 : 0.8, 1);
+          count++;
+        end
+      reset_fall_in_ring_cycle();
+    endtask
+
+    // The ring stop sees each reset fall at a ring_clk edge. A read judged in the ring cycle in
+    // which rst_n falls is passed on and then refused. When ring_rst_n falls in ring cycle F, a
+    // frame from ring cycle F-1 still leaves, and a read from F-1 is taken and abandoned.
+    task reset_fall_in_ring_cycle();
+      longint ring_cycle;
+      int id;
+      ring_stop_free();
+      ring_cycle = model.rcyc + 2;
+      id = ring_push(local_request(0, REG_SHIFT, 0), ring_cycle);
+      while (model.rcyc < ring_cycle + 1 || now_fs() - last_ring_rise_fs < 2 * FS_PER_NS)
+        tick();
+      core_reset(core_reset_min());
+      ring_wait(id);
+      if (model.status_of(id) != RING_REFUSED)
+        bench_fail($sformatf("read judged in the ring cycle of the core reset's fall: %s", model.status_of(id).name()));
+      else
+        $display("reset_byte: read in ring cycle %0d, rst_n falls in ring cycle %0d, refused in ring cycle %0d", ring_cycle,
+                 ring_cycle + 1, model.ring_done_rcyc[id]);
+      idle(4);
+      while (!model.core_ok_for_ring())
+        tick();
+
+      for (int kind = 0; kind < 2; kind++) begin
+        ring_stop_free();
+        ring_cycle = model.rcyc + 2;
+        id = ring_push(kind == 0 ? passing_frame() : local_request(0, REG_SHIFT, 0), ring_cycle);
+        while (model.rcyc < ring_cycle + 1)
+          tick();
+        ring_reset_request = 4;
+        while (ring_reset_request > 0 || model.ring_in_reset || model.rcyc < model.ring_rel_rcyc + 2)
+          tick();
+        if (model.ring_fall_rcyc != ring_cycle + 1)
+          bench_fail($sformatf("ring reset fell in ring cycle %0d, planned %0d", model.ring_fall_rcyc, ring_cycle + 1));
+        else if (kind == 1 && model.status_of(id) != RING_ABANDONED)
+          bench_fail($sformatf("read judged in the ring cycle of the ring reset's fall: %s", model.status_of(id).name()));
+        else
+          $display("reset_byte: %s in ring cycle %0d, ring_rst_n falls in ring cycle %0d: %s", kind == 0 ? "passing frame" : "read",
+                   ring_cycle, ring_cycle + 1, kind == 0 ? "left in the next ring cycle" : model.status_of(id).name());
+      end
+    endtask
+
     function new(virtual pim_channel_tb_bus bus_handle);
       bus = bus_handle;
       model = new();
@@ -2771,6 +2970,7 @@
         "relu_data": test_relu_data();
         "relu_regs": test_relu_regs();
         "ring_lost": test_ring_lost();
+        "reset_byte": test_reset_byte();
         default: bench_fail($sformatf("no test named %s", name));
       endcase
       idle(20);
diff -ruN a/tb/pim_model.sv b/tb/pim_model.sv
--- a/tb/pim_model.sv
+++ b/tb/pim_model.sv
@@ -202,7 +202,6 @@
     longint recent_wr_cyc[SLOTS];
     bit [2:0] recent_wr_part[SLOTS];
     bit [5:0] recent_wr_row[SLOTS];
-    longint recent_instr_cyc;
 
     // register history for ring reads, slot = cycle % HIST
     bit [7:0] snap_value[HIST][16];
@@ -230,6 +229,7 @@
     bit ring_in_reset;
     longint ring_rel_rcyc;
     longint ring_fall_rcyc;
+    longint ring_clear_rcyc;
     ring_frame_t in_frame[4];
     bit in_taken[4];
     int in_id[4];
@@ -284,6 +284,7 @@
       ring_in_reset = 1;
       ring_rel_rcyc = NEVER;
       ring_fall_rcyc = 0;
+      ring_clear_rcyc = NEVER;
       rcyc = 0;
       lt_active = 0;
       lt_id = -1;
@@ -295,7 +296,6 @@
       figure_steps = 0;
       figure_first = -1;
       figure_last = -1;
-      recent_instr_cyc = NEVER;
       for (int s = 0; s < SLOTS; s++) begin
         recent_wr_cyc[s] = NEVER;
         fx_valid[s] = 0;
@@ -601,7 +601,6 @@
               byte_count = 0;
             end
             REG_INSTR_BYTE: begin
-              recent_instr_cyc = t;
               if (byte_count < 3) begin
                 packer[byte_count] = data;
                 byte_count++;
@@ -642,7 +641,11 @@
         if (!core_in_reset) begin
           core_in_reset = 1;
           fall_cyc = t;
-          core_seen_high = 0;
+          // A ring byte that the core takes from cycle t+1 on is lost with the port's requests.
+          // Only a byte whose cycle was not aimed leaves the program unknown.
+          if (lt_active && lt_write && lt_addr == REG_INSTR_BYTE && !lt_applied && lt_access_clk == NEVER
+              && !lt_core_reset)
+            mark_program_unknown();
           if (lt_active && !lt_core_reset) begin
             lt_core_reset = 1;
             lt_fall_clk = t;
@@ -650,8 +653,6 @@
           for (int i = 0; i < SLOTS; i++)
             if (recent_wr_cyc[i] >= t - 8)
               mark_row_unknown(recent_wr_part[i], recent_wr_row[i]);
-          if (recent_instr_cyc >= t - 8)
-            mark_program_unknown();
         end
         if (t >= fall_cyc + 2) begin
           reset_core_state();
@@ -915,8 +916,18 @@
       fx_id[s] = id;
     endfunction
 
+    // The stop's view of rst_n changes only at ring_clk edges: low from the first edge after
+    // the fall, high from the second edge that samples it high
     function bit core_ok_for_ring();
-      return rst_n_now && core_seen_high >= 2;
+      return core_seen_high >= 2;
+    endfunction
+
+    // a write for this stop driven in the last ring cycle, which the coming edge judges
+    function bit ring_write_waiting();
+      int s;
+      s = int'((rcyc + 3) % 4);
+      return rcyc >= 1 && in_taken[s] && in_frame[s].valid && !in_frame[s].resp && in_frame[s].hop == 0
+             && in_frame[s].write;
     endfunction
 
     // The bench drives a frame in ring cycle rcyc
@@ -931,10 +942,16 @@
         ring_status[id] = RING_IGNORED;
     endfunction
 
+    // The stop works on through the edge that ends the ring cycle of the fall, and its
+    // registers are cleared at the next one. Frames from this ring cycle on are ignored.
     function void ring_reset_fall();
       ring_rst_now = 0;
       ring_in_reset = 1;
       ring_fall_rcyc = rcyc;
+      ring_clear_rcyc = rcyc + 1;
+    endfunction
+
+    function void ring_stop_clear();
       for (int s = 0; s < SLOTS; s++) begin
         if (fx_valid[s] && fx_local[s] && fx_id[s] >= 0)
           ring_status[fx_id[s]] = RING_ABANDONED;
@@ -960,6 +977,8 @@
     // The rising ring_clk edge that ends ring cycle rcyc
     function void ring_edge();
       int s;
+      if (rcyc == ring_clear_rcyc)
+        ring_stop_clear();
       if (rcyc >= 1) begin
         s = int'((rcyc - 1) % 4);
         if (in_taken[s] && in_frame[s].valid) begin
@@ -994,8 +1013,9 @@
               ring_take_clk[in_id[s]] = ring_edge_clk;
               ring_access_clk[in_id[s]] = lt_access_clk;
             end
-            lt_core_reset = 0;
-            lt_fall_clk = NEVER;
+            // a request judged in the ring cycle in which rst_n fell is taken and then cancelled
+            lt_core_reset = !rst_n_now;
+            lt_fall_clk = rst_n_now ? NEVER : fall_cyc;
           end
         end
         in_taken[s] = 0;
