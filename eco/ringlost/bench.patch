diff -ruN a/tb/pim_channel_tb.sv b/tb/pim_channel_tb.sv
--- a/tb/pim_channel_tb.sv
+++ b/tb/pim_channel_tb.sv
@@ -124,6 +124,7 @@
     core_in_t drv;
     string test_name = "workload";
     int bench_errors = 0;
+    longint cycle_offset = 0;
 
     // planned bank read columns, by cycle
     bit [2047:0] planned_column[longint];
@@ -279,6 +280,7 @@
       model.step(drv);
       clear_requests();
       @(negedge bus.clk);
+      cycle_offset = model.cyc - (clk_edges + 1) / 2;
       model.check_core(bus.bank_wb_data, bus.gdb_rd_valid, bus.gdb_rd_data);
       if (model.verbose > 2)
         $display("cycle %0d: rd request %b step %b mrw %b wr %b, gdb_rd_valid %b expected %b, state %s",
@@ -491,7 +493,7 @@
     endtask
 
     task clear_err();
-      mrw(REG_ERR, 8'h7f);
+      mrw(REG_ERR, 8'hff);
     endtask
 
     task ring_thread();
@@ -1175,7 +1177,7 @@
       idle(2);
       if (model.status_of(id) != RING_DONE)
         bench_fail("ring write beside a mode-register write not answered normally");
-      expect_err(7'h04, "ring write dropped for a mode-register write to the same register");
+      expect_reg(REG_ERR, 8'h84, "ring write dropped for a mode-register write to the same register");
       // two writers on different registers: both taken
       id = ring_push(local_request(1, REG_LOOP1_COUNT, 8'h9a));
       while (model.status_of(id) == RING_PENDING) begin
@@ -2275,7 +2277,8 @@
         if (model.status_of(id) != RING_DONE)
           bench_fail("ring write of SHIFT beside a mode-register write not answered normally");
         expect_reg(REG_SHIFT, port_value, "SHIFT written from both ports");
-        expect_err(0, "SHIFT written from both ports");
+        expect_reg(REG_ERR, 8'h80, "SHIFT written from both ports");
+        mrw(REG_ERR, 8'h80);
         words = '{instr(OP_MUL, 40, 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
                   instr(OP_WB)};
         load_program(words);
@@ -2352,6 +2355,381 @@
       expect_err(0, "RELU and FEATURES registers");
     endtask
 
+    // ------------------------------------------------------------------
+    // release 1.2: ERR.RING_LOST
+
+    // The first clk rising edge after a time, counted from 0
+    function longint clk_rise_after(longint time_fs);
+      longint rise;
+      rise = (time_fs - clk_start_fs) / clk_period_fs;
+      if (rise < 0)
+        rise = 0;
+      while (clk_edge_fs(2 * rise + 1) <= time_fs)
+        rise++;
+      while (rise > 0 && clk_edge_fs(2 * rise - 1) > time_fs)
+        rise--;
+      return rise;
+    endfunction
+
+    // The clk cycle that ends with the first clk rising edge after the ring_clk edge that ends
+    // a ring cycle
+    function longint clk_cycle_after_ring(longint ring_cycle);
+      return clk_rise_after(ring_edge_fs(2 * ring_cycle + 1)) + cycle_offset;
+    endfunction
+
+    // picoseconds from that ring_clk edge to the clk edge
+    function real ring_phase_ps(longint ring_cycle);
+      longint ring_fs;
+      ring_fs = ring_edge_fs(2 * ring_cycle + 1);
+      return real'(clk_edge_fs(2 * clk_rise_after(ring_fs) + 1) - ring_fs) / 1000.0;
+    endfunction
+
+    task ring_stop_free();
+      while (ring_queue.size() > 0 || model.lt_active)
+        tick();
+    endtask
+
+    // A request on ring_in in ring cycle r is judged at the ring_clk edge that ends ring cycle
+    // r+1. The core takes it a fixed number of clk cycles after the first clk edge that follows,
+    // through its synchronizer. Four reads at different phases measure that number: the command
+    // port writes LOOP0_COUNT in every cycle with the cycle's number, and a read in cycle a
+    // returns the value written on the port in cycle a-2.
+    task measure_access_delay();
+      int delays[$];
+      model.access_delay = -1;
+      for (int trial = 0; trial < 4; trial++) begin
+        longint ring_cycle;
+        longint take;
+        longint access;
+        real phase;
+        int id;
+        bit [7:0] data;
+        idle($urandom_range(60, 1));
+        ring_stop_free();
+        ring_cycle = model.rcyc + 2;
+        take = clk_cycle_after_ring(ring_cycle + 1);
+        phase = ring_phase_ps(ring_cycle + 1);
+        id = ring_push(local_request(0, REG_LOOP0_COUNT, 0), ring_cycle);
+        while (model.status_of(id) == RING_PENDING) begin
+          drv.mrw_valid = 1;
+          drv.mrw_addr = REG_LOOP0_COUNT;
+          drv.mrw_data = 8'(model.cyc);
+          tick();
+        end
+        data = model.ring_result.exists(id) ? model.ring_result[id] : 8'd0;
+        access = NEVER;
+        for (longint c = take - 8; c < take + 200; c++)
+          if (8'(c) == data)
+            access = c + 2;
+        if (model.status_of(id) != RING_DONE || access == NEVER)
+          bench_fail($sformatf("access measurement: read %s, %02h", model.status_of(id).name(), data));
+        else if (model.ring_take_clk[id] != take)
+          bench_fail($sformatf("access measurement: request judged before cycle %0d, planned %0d",
+                               model.ring_take_clk[id], take));
+        delays.push_back(int'(access - take));
+        $display("ring_lost: read in ring cycle %0d, first clk edge %.3f ps after its ring edge ends cycle %0d, access in cycle %0d",
+                 ring_cycle, phase, take, access);
+      end
+      foreach (delays[i])
+        if (delays[i] != delays[0] || delays[i] < 0 || delays[i] > 20)
+          bench_fail($sformatf("the core took ring requests %0d and %0d cycles after the ring edge", delays[0], delays[i]));
+      model.access_delay = delays[0];
+      $display("ring_lost: the core takes a ring request %0d clk cycles after the cycle that ends with the first clk edge after its ring edge",
+               model.access_delay);
+    endtask
+
+    // A ring write and a command port write that reach the registers 'offset' cycles apart (0:
+    // they meet). With 'drain', a run waiting for strobes is aborted from the command port so
+    // that the core takes the ring write in the middle of DRAINING. With 'clear_next', the
+    // command port clears RING_LOST in the cycle after the meeting.
+    task ring_beside_port(bit [6:0] ring_addr, bit [7:0] ring_data, bit [6:0] port_addr, bit [7:0] port_data,
+                          int offset, string what, input bit drain = 0, input bit clear_next = 0);
+      longint ring_cycle;
+      longint access;
+      longint port_cycle;
+      int id;
+      ring_stop_free();
+      ring_cycle = model.rcyc + 2;
+      access = clk_cycle_after_ring(ring_cycle + 1) + model.access_delay;
+      port_cycle = access - 1 + offset;
+      id = ring_push(local_request(1, ring_addr, ring_data), ring_cycle);
+      while (model.cyc < port_cycle) begin
+        if (drain && model.cyc == access - 6) begin
+          drv.mrw_valid = 1;
+          drv.mrw_addr = REG_CTRL;
+          drv.mrw_data = 8'h02;
+        end
+        tick();
+      end
+      drv.mrw_valid = 1;
+      drv.mrw_addr = port_addr;
+      drv.mrw_data = port_data;
+      tick();
+      if (clear_next)
+        mrw(REG_ERR, 8'h80);
+      ring_wait(id);
+      if (model.status_of(id) != RING_DONE)
+        bench_fail($sformatf("%s: ring write not answered normally (%s)", what, model.status_of(id).name()));
+      else if (!model.ring_access_clk.exists(id) || model.ring_access_clk[id] != access)
+        bench_fail($sformatf("%s: ring write not taken in cycle %0d as planned", what, access));
+      else if (model.ring_lost_write[id])
+        $display("ring_lost: %s: ring %02h to %02h taken in cycle %0d (%s), port %02h to %02h reaches the registers in cycle %0d, RING_LOST set",
+                 what, ring_data, ring_addr, access, model.ring_access_state[id].name(), port_data, port_addr, port_cycle + 1);
+      else
+        $display("ring_lost: %s: ring %02h to %02h taken in cycle %0d (%s), port %02h to %02h reaches the registers in cycle %0d, RING_LOST not set",
+                 what, ring_data, ring_addr, access, model.ring_access_state[id].name(), port_data, port_addr, port_cycle + 1);
+    endtask
+
+    // A ring read that the core takes in the middle of DRAINING
+    task read_in_draining(bit [6:0] addr, bit [7:0] expected, string what);
+      longint ring_cycle;
+      longint access;
+      int id;
+      int h;
+      bit [7:0] data;
+      ring_stop_free();
+      ring_cycle = model.rcyc + 2;
+      access = clk_cycle_after_ring(ring_cycle + 1) + model.access_delay;
+      id = ring_push(local_request(0, addr, 0), ring_cycle);
+      tick_until(access - 6);
+      mrw(REG_CTRL, 8'h02);
+      ring_wait(id);
+      h = int'(access % HIST);
+      data = model.ring_result.exists(id) ? model.ring_result[id] : 8'd0;
+      if (model.snap_cyc[h] != access || model.snap_state[h] != DRAINING)
+        bench_fail($sformatf("%s: read not taken in DRAINING", what));
+      else if (model.status_of(id) != RING_DONE || data != expected)
+        bench_fail($sformatf("%s: register %02h read in DRAINING: %s, %02h, expected %02h", what, addr,
+                             model.status_of(id).name(), data, expected));
+      else
+        $display("ring_lost: %s: %02h read in cycle %0d (DRAINING) as %02h", what, addr, access, data);
+      wait_idle();
+    endtask
+
+    // a run that waits for strobes, so that it stays ISSUING
+    task start_waiting_run();
+      bit [11:0] words[$];
+      for (int i = 0; i < 8; i++)
+        words.push_back(instr(OP_MAC, 40));
+      load_program(words);
+      configure(7, 0);
+      start_run();
+      idle(3);
+    endtask
+
+    // Eight NOPs at entries 0 to 7, with loop 0 from entry 0 and two extra passes. The packer
+    // tests write a NOP that ends loop 0, so the run's step count tells where it landed.
+    task nop_program();
+      bit [11:0] words[$];
+      for (int i = 0; i < 8; i++)
+        words.push_back(instr(OP_NOP));
+      load_program(words);
+      configure(7, 0, 0, 2);
+    endtask
+
+    task port_bytes(bit [11:0] word, int first, int last);
+      bit [7:0] bytes[4];
+      bytes = '{word[7:0], {4'd0, word[11:8]}, 8'd0, 8'd0};
+      for (int b = first; b <= last; b++)
+        mrw(REG_INSTR_BYTE, bytes[b]);
+    endtask
+
+    task expect_steps(int steps, string what);
+      longint issued_before;
+      clear_err();
+      issued_before = model.issued;
+      run_program();
+      if (model.issued - issued_before != steps)
+        bench_fail($sformatf("%s: %0d steps issued, expected %0d", what, model.issued - issued_before, steps));
+      expect_reg(REG_CTRL, 8'h00, what);
+      expect_reg(REG_ERR, 8'h00, what);
+    endtask
+
+    // Ring writes that meet command port writes in one core cycle, in each run state; RING_LOST
+    // from both ports' clears and both resets; ERR and FEATURES read in each run state
+    task test_ring_lost();
+      bit [11:0] loop_end;
+      bit [7:0] bytes[4];
+      ring_status_e status;
+      bit [7:0] data;
+      begin_test();
+      measure_access_delay();
+      fill_row(40, 8'h01);
+      configure(0, 0);
+      expect_reg(REG_FEATURES, 8'h03, "FEATURES in IDLE");
+      expect_reg(REG_ERR, 8'h00, "ERR in IDLE");
+
+      // CTRL in IDLE: a ring START lost to a command port write of zero; one cycle either side
+      // the START is taken
+      start_waiting_run();
+      mrw(REG_CTRL, 8'h02);
+      wait_idle();
+      ring_beside_port(REG_CTRL, 8'h01, REG_CTRL, 8'h00, 0, "START in IDLE");
+      expect_reg(REG_CTRL, 8'h00, "ring START lost");
+      expect_reg(REG_ERR, 8'h80, "ring START lost");
+      ring_write(REG_ERR, 8'h80, status);
+      expect_reg(REG_ERR, 8'h00, "RING_LOST cleared from the ring");
+      for (int offset = -1; offset <= 1; offset += 2) begin
+        ring_beside_port(REG_CTRL, 8'h01, REG_CTRL, 8'h00, offset, $sformatf("START, port %0d cycles off", offset));
+        expect_reg(REG_CTRL, 8'h01, "ring START taken beside a CTRL write in another cycle");
+        expect_reg(REG_ERR, 8'h00, "ring START taken beside a CTRL write in another cycle");
+        mrw(REG_CTRL, 8'h02);
+        wait_idle();
+      end
+
+      // CTRL in ISSUING: a ring ABORT lost, the run goes on; and in DRAINING
+      start_run();
+      idle(3);
+      ring_beside_port(REG_CTRL, 8'h02, REG_CTRL, 8'h00, 0, "ABORT in ISSUING");
+      expect_reg(REG_CTRL, 8'h01, "run after a lost ring ABORT");
+      expect_reg(REG_ERR, 8'h80, "ring ABORT lost");
+      expect_reg(REG_FEATURES, 8'h03, "FEATURES in ISSUING");
+      mrw(REG_ERR, 8'h80);
+      expect_reg(REG_ERR, 8'h00, "RING_LOST cleared from the command port");
+      drv.step = 1;
+      tick();
+      strobe_all();
+      wait_idle();
+      expect_reg(REG_ERR, 8'h00, "run after a lost ring ABORT");
+      start_waiting_run();
+      ring_beside_port(REG_CTRL, 8'h01, REG_CTRL, 8'h01, 0, "START in DRAINING", 1);
+      wait_idle();
+      expect_reg(REG_ERR, 8'h80, "CTRL meeting in DRAINING");
+
+      // ERR: a ring clear lost, in each run state; writes of zero to bit 7 leave RING_LOST
+      mrw(REG_ERR, 8'h7f);
+      ring_write(REG_ERR, 8'h7f, status);
+      expect_reg(REG_ERR, 8'h80, "RING_LOST after writes of zero to bit 7");
+      clear_err();
+      drv.step = 1;
+      tick();
+      idle(2);
+      ring_beside_port(REG_ERR, 8'h04, REG_ERR, 8'h00, 0, "clear of STEP_IDLE in IDLE");
+      expect_reg(REG_ERR, 8'h84, "ring clear lost");
+      ring_beside_port(REG_ERR, 8'h00, REG_ERR, 8'h80, 0, "clear of RING_LOST meets a loss");
+      expect_reg(REG_ERR, 8'h84, "RING_LOST cleared in the cycle of a loss");
+      ring_beside_port(REG_ERR, 8'h80, REG_ERR, 8'h04, 0, "ring clear of RING_LOST lost");
+      expect_reg(REG_ERR, 8'h80, "port clear taken, ring clear lost");
+      ring_beside_port(REG_ERR, 8'h00, REG_ERR, 8'h00, 0, "loss, port clear in the next cycle", 0, 1);
+      expect_reg(REG_ERR, 8'h00, "RING_LOST cleared in the cycle after a loss");
+      start_waiting_run();
+      ring_beside_port(REG_ERR, 8'h00, REG_ERR, 8'h00, 0, "zeros to ERR in ISSUING");
+      expect_reg(REG_ERR, 8'h80, "ERR meeting in ISSUING");
+      read_in_draining(REG_ERR, 8'h80, "ERR");
+      start_waiting_run();
+      read_in_draining(REG_FEATURES, 8'h03, "FEATURES");
+      clear_err();
+      start_waiting_run();
+      ring_beside_port(REG_ERR, 8'h7f, REG_ERR, 8'h01, 0, "ERR in DRAINING", 1);
+      wait_idle();
+      expect_reg(REG_ERR, 8'h80, "ERR meeting in DRAINING");
+      clear_err();
+
+      // program registers in IDLE: the port's value stands and RING_LOST is set, also with
+      // equal data; one and two cycles either side both writes land in order
+      for (int offset = -2; offset <= 2; offset++) begin
+        ring_beside_port(REG_PROG_LAST, 8'h11, REG_PROG_LAST, 8'h05, offset, $sformatf("PROG_LAST, port %0d cycles off", offset));
+        expect_reg(REG_PROG_LAST, offset < 0 ? 8'h11 : 8'h05, "PROG_LAST written from both ports");
+        expect_reg(REG_ERR, offset == 0 ? 8'h80 : 8'h00, "PROG_LAST written from both ports");
+        clear_err();
+      end
+      for (bit [6:0] addr = REG_SHIFT; addr <= REG_LOOP2_COUNT; addr++) begin
+        bit [7:0] value;
+        value = addr == REG_SHIFT ? 8'h83 : 8'h13;
+        ring_beside_port(addr, value, addr, value, 0, "equal data");
+        expect_reg(REG_ERR, 8'h80, "program register written from both ports with equal data");
+        expect_reg(addr, addr == REG_SHIFT ? 8'h83 : 8'h13, "program register written from both ports");
+        clear_err();
+      end
+
+      // program registers during a run: both writes dropped, PROG_DROP and no RING_LOST
+      start_waiting_run();
+      ring_beside_port(REG_SHIFT, 8'h85, REG_SHIFT, 8'h06, 0, "SHIFT in ISSUING");
+      expect_reg(REG_ERR, 8'h02, "program register meeting in ISSUING");
+      ring_beside_port(REG_INSTR_BYTE, 8'h02, REG_INSTR_PTR, 8'h04, 0, "byte beside a pointer in ISSUING");
+      expect_reg(REG_ERR, 8'h02, "packer meeting in ISSUING");
+      ring_beside_port(REG_LOOP1_START, 8'h03, REG_LOOP1_START, 8'h04, 0, "LOOP1_START in DRAINING", 1);
+      wait_idle();
+      expect_reg(REG_ERR, 8'h02, "program register meeting in DRAINING");
+      expect_reg(REG_SHIFT, 8'h00, "SHIFT after dropped writes");
+      expect_reg(REG_LOOP1_START, 8'h00, "LOOP1_START after dropped writes");
+      clear_err();
+
+      // the packer: a ring byte beside a port pointer write, as first to fourth byte. The
+      // first three are lost with the byte count, the fourth stores at the old pointer.
+      loop_end = instr(OP_NOP, 0, 0, 3'b001);
+      bytes = '{loop_end[7:0], {4'd0, loop_end[11:8]}, 8'd0, 8'd0};
+      for (int n = 0; n < 4; n++) begin
+        nop_program();
+        mrw(REG_INSTR_PTR, 8'd2);
+        port_bytes(loop_end, 0, n - 1);
+        ring_beside_port(REG_INSTR_BYTE, bytes[n], REG_INSTR_PTR, 8'd5, 0, $sformatf("ring byte %0d beside a pointer", n + 1));
+        expect_reg(REG_ERR, n < 3 ? 8'h80 : 8'h00, "ring byte beside a pointer write");
+        expect_reg(REG_INSTR_PTR, 8'd5, "pointer after a byte beside it");
+        if (n < 3)
+          port_bytes(loop_end, 0, 3);
+        expect_reg(REG_INSTR_PTR, n < 3 ? 8'd6 : 8'd5, "pointer before the run");
+        // loop 0 over entries 0 to 5 three times and 6, 7; or over 0 to 2 and then 3 to 7
+        expect_steps(n < 3 ? 20 : 14, $sformatf("run after ring byte %0d beside a pointer", n + 1));
+        clear_err();
+      end
+
+      // a ring pointer beside a port byte is taken, whether the byte was the fourth or not
+      for (int n = 2; n < 4; n++) begin
+        nop_program();
+        mrw(REG_INSTR_PTR, 8'd2);
+        port_bytes(loop_end, 0, n - 1);
+        ring_beside_port(REG_INSTR_PTR, 8'd5, REG_INSTR_BYTE, bytes[n], 0, $sformatf("ring pointer beside port byte %0d", n + 1));
+        expect_reg(REG_ERR, 8'h00, "ring pointer beside a port byte");
+        expect_reg(REG_INSTR_PTR, 8'd5, "ring pointer beside a port byte");
+        if (n < 3)
+          port_bytes(loop_end, 0, 3);
+        expect_steps(n < 3 ? 20 : 14, $sformatf("run after a ring pointer beside port byte %0d", n + 1));
+      end
+
+      // the same packer register from both ports
+      nop_program();
+      ring_beside_port(REG_INSTR_PTR, 8'd7, REG_INSTR_PTR, 8'd5, 0, "INSTR_PTR");
+      expect_reg(REG_ERR, 8'h80, "INSTR_PTR written from both ports");
+      port_bytes(loop_end, 0, 3);
+      expect_steps(20, "run after INSTR_PTR written from both ports");
+      clear_err();
+      nop_program();
+      mrw(REG_INSTR_PTR, 8'd2);
+      port_bytes(loop_end, 0, 2);
+      ring_beside_port(REG_INSTR_BYTE, 8'hff, REG_INSTR_BYTE, bytes[3], 0, "INSTR_BYTE");
+      expect_reg(REG_ERR, 8'h80, "INSTR_BYTE written from both ports");
+      expect_reg(REG_INSTR_PTR, 8'd3, "INSTR_BYTE written from both ports");
+      expect_steps(14, "run after INSTR_BYTE written from both ports");
+      clear_err();
+
+      // FEATURES, unlisted addresses and other pairs of registers lose nothing
+      ring_beside_port(REG_FEATURES, 8'hff, REG_FEATURES, 8'h00, 0, "FEATURES");
+      ring_beside_port(7'h0d, 8'h5a, 7'h0d, 8'ha5, 0, "unlisted address 0d");
+      ring_beside_port(7'h7f, 8'h01, 7'h7f, 8'h02, 0, "unlisted address 7f");
+      ring_beside_port(REG_LOOP2_COUNT, 8'h33, REG_SHIFT, 8'h04, 0, "LOOP2_COUNT beside SHIFT");
+      ring_beside_port(REG_ERR, 8'h80, REG_PROG_LAST, 8'h09, 0, "ERR beside PROG_LAST");
+      expect_reg(REG_ERR, 8'h00, "meetings that lose nothing");
+      expect_reg(REG_FEATURES, 8'h03, "FEATURES written from both ports");
+      expect_reg(REG_LOOP2_COUNT, 8'h33, "ring write beside another register");
+      expect_reg(REG_SHIFT, 8'h04, "port write beside another register");
+      expect_reg(REG_PROG_LAST, 8'h09, "port write beside a ring write to ERR");
+
+      // a ring reset leaves RING_LOST, a core reset clears it
+      ring_beside_port(REG_LOOP0_START, 8'h01, REG_LOOP0_START, 8'h02, 0, "LOOP0_START");
+      ring_reset_request = 4;
+      while (ring_reset_request > 0 || model.ring_in_reset || model.rcyc < model.ring_rel_rcyc + 2)
+        tick();
+      expect_reg(REG_ERR, 8'h80, "RING_LOST after a ring reset");
+      core_reset(core_reset_min());
+      idle(4);
+      while (!model.core_ok_for_ring())
+        tick();
+      expect_reg(REG_ERR, 8'h00, "RING_LOST after a core reset");
+      expect_reg(REG_FEATURES, 8'h03, "FEATURES after a core reset");
+      model.access_delay = -1;
+    endtask
+
     function new(virtual pim_channel_tb_bus bus_handle);
       bus = bus_handle;
       model = new();
@@ -2392,6 +2770,7 @@
         "random": test_random();
         "relu_data": test_relu_data();
         "relu_regs": test_relu_regs();
+        "ring_lost": test_ring_lost();
         default: bench_fail($sformatf("no test named %s", name));
       endcase
       idle(20);
@@ -2456,6 +2835,7 @@
 
   always @(posedge ports.ring_clk) begin
     bench.last_ring_rise_fs = bench.ring_edge_fs(2 * bench.model.rcyc + 1);
+    bench.model.ring_edge_clk = bench.clk_cycle_after_ring(bench.model.rcyc);
     bench.model.ring_edge();
   end
 
diff -ruN a/tb/pim_model.sv b/tb/pim_model.sv
--- a/tb/pim_model.sv
+++ b/tb/pim_model.sv
@@ -23,9 +23,9 @@
   localparam bit [6:0] REG_INSTR_BYTE = 7'h0B;
   localparam bit [6:0] REG_FEATURES = 7'h0C;
 
-  // SHIFT.RELU and the FEATURES word of a block with the ReLU
+  // SHIFT.RELU, and the FEATURES word of a block with the ReLU and RING_LOST
   localparam int SHIFT_RELU = 7;
-  localparam bit [7:0] FEATURES_VALUE = 8'h01;
+  localparam bit [7:0] FEATURES_VALUE = 8'h03;
 
   // ERR bits
   localparam int ERR_OPW_DROP = 0;
@@ -35,6 +35,7 @@
   localparam int ERR_WB_EARLY = 4;
   localparam int ERR_START_EARLY = 5;
   localparam int ERR_WR_BUSY = 6;
+  localparam int ERR_RING_LOST = 7;
 
   localparam bit [1:0] OP_NOP = 2'd0;
   localparam bit [1:0] OP_MAC = 2'd1;
@@ -139,8 +140,8 @@
     bit [7:0] loop_count[3];
     int byte_count;
     bit [7:0] packer[3];
-    bit [6:0] err;
-    bit [6:0] err_x;
+    bit [7:0] err;
+    bit [7:0] err_x;
 
     bit [11:0] ibuf[32];
     bit ibuf_known[32];
@@ -210,7 +211,8 @@
     bit snap_unsure[HIST];
     bit snap_reset[HIST];
     int snap_mrw_addr[HIST];
-    bit [6:0] snap_err_set[HIST];
+    bit [7:0] snap_err_set[HIST];
+    bit [7:0] snap_err_clear[HIST];
     bit snap_wr_accept[HIST];
     longint snap_cyc[HIST];
 
@@ -245,9 +247,21 @@
     bit [6:0] lt_addr;
     bit [7:0] lt_data;
     longint lt_clk0;
+    longint lt_access_clk;
+    bit lt_applied;
     bit lt_core_reset;
     longint lt_fall_clk;
     ring_status_e ring_status[int];
+    longint ring_take_clk[int];
+    longint ring_access_clk[int];
+    bit ring_lost_write[int];
+    run_state_e ring_access_state[int];
+
+    // Timing of the core's ring access: ring_edge_clk is the clk cycle that the first clk edge
+    // after the current ring_clk edge ends (the bench sets it before each ring_edge()), and
+    // access_delay the clk cycles from there to the access, once the bench has measured it
+    longint ring_edge_clk;
+    int access_delay;
     bit [7:0] ring_result[int];
     longint ring_done_rcyc[int];
 
@@ -273,6 +287,10 @@
       rcyc = 0;
       lt_active = 0;
       lt_id = -1;
+      lt_applied = 0;
+      lt_access_clk = NEVER;
+      ring_edge_clk = NEVER;
+      access_delay = -1;
       figure_on = 0;
       figure_steps = 0;
       figure_first = -1;
@@ -398,7 +416,7 @@
     function bit [7:0] reg_value(bit [6:0] addr);
       case (addr)
         REG_CTRL: return {7'd0, state != IDLE};
-        REG_ERR: return {1'b0, err};
+        REG_ERR: return err;
         REG_PROG_LAST: return {3'd0, prog_last};
         REG_SHIFT: return {relu, 2'd0, shift_amount};
         REG_LOOP0_START: return {3'd0, loop_start[0]};
@@ -423,7 +441,7 @@
         ibuf_known[i] = 0;
     endfunction
 
-    function void take_snapshot(bit [6:0] err_set, int mrw_addr, bit wr_accept);
+    function void take_snapshot(bit [7:0] err_set, bit [7:0] err_clear, int mrw_addr, bit wr_accept);
       int h;
       h = int'(cyc % HIST);
       snap_cyc[h] = cyc;
@@ -432,12 +450,13 @@
       snap_reset[h] = core_in_reset;
       snap_mrw_addr[h] = mrw_addr;
       snap_err_set[h] = err_set;
+      snap_err_clear[h] = err_clear;
       snap_wr_accept[h] = wr_accept;
       for (int a = 0; a < 16; a++) begin
         snap_value[h][a] = reg_value(a[6:0]);
         snap_x[h][a] = 0;
       end
-      snap_x[h][REG_ERR] = {1'b0, err_x};
+      snap_x[h][REG_ERR] = err_x;
       if (cyc <= ctrl_x_until)
         snap_x[h][REG_CTRL] = 8'h01;
     endfunction
@@ -469,7 +488,7 @@
     endfunction
 
     // Issue the instruction at pc for the strobe of cycle t, and find the next pc
-    function void issue(longint t, ref bit [6:0] err_set);
+    function void issue(longint t, ref bit [7:0] err_set);
       bit [11:0] word;
       bit [1:0] op;
       bit close;
@@ -539,7 +558,7 @@
     endfunction
 
     function void register_write(bit [6:0] addr, bit [7:0] data, run_state_e judged,
-                                 ref bit [6:0] err_set, ref bit [6:0] err_clear, input longint t);
+                                 ref bit [7:0] err_set, ref bit [7:0] err_clear, input longint t);
       bit [31:0] word;
       if (addr == REG_CTRL) begin
         if (data[1]) begin
@@ -560,7 +579,7 @@
           end
         end
       end else if (addr == REG_ERR) begin
-        err_clear |= data[6:0];
+        err_clear |= data;
       end else if (is_program_reg(addr)) begin
         if (judged != IDLE) begin
           err_set[ERR_PROG_DROP] = 1;
@@ -605,8 +624,8 @@
       longint t;
       int s;
       run_state_e judged;
-      bit [6:0] err_set;
-      bit [6:0] err_clear;
+      bit [7:0] err_set;
+      bit [7:0] err_clear;
       int mrw_addr;
       bit wr_accept;
       t = cyc;
@@ -637,7 +656,7 @@
         if (t >= fall_cyc + 2) begin
           reset_core_state();
           cyc = t + 1;
-          take_snapshot(0, -1, 0);
+          take_snapshot(0, 0, -1, 0);
           return;
         end
       end
@@ -766,8 +785,12 @@
           end
         end
 
-        if (in.mrw_valid) begin
+        if (in.mrw_valid)
           mrw_addr = in.mrw_addr;
+        if (ring_write_now(t)) begin
+          lt_applied = 1;
+          ring_meeting(in, judged, err_set, err_clear, t);
+        end else if (in.mrw_valid) begin
           register_write(in.mrw_addr, in.mrw_data, judged, err_set, err_clear, t);
         end
 
@@ -779,13 +802,59 @@
           ev_ro_acc[rs] = in.rd_acc;
           ev_ro_slice[rs] = in.rd_slice;
         end
+      end else if (ring_write_now(t)) begin
+        ambiguous("ring write taken while the command port does not accept");
       end
 
       err_x = err_x & ~err_clear & ~err_set;
       err = (err & ~err_clear) | err_set;
       state = judged;
       cyc = t + 1;
-      take_snapshot(err_set, mrw_addr, wr_accept);
+      take_snapshot(err_set, err_clear, mrw_addr, wr_accept);
+    endfunction
+
+    // Once the access delay is known, a ring write is applied in the cycle in which the core
+    // takes it, beside the command port's write that reaches the registers in the same cycle
+    function bit ring_write_now(longint t);
+      return lt_active && lt_write && !lt_applied && !lt_core_reset && lt_access_clk == t + 1;
+    endfunction
+
+    // The ring write taken in cycle t+1 and the command port's request of cycle t
+    function void ring_meeting(core_in_t in, run_state_e judged, ref bit [7:0] err_set, ref bit [7:0] err_clear,
+                               input longint t);
+      bit port;
+      bit lost;
+      port = in.mrw_valid;
+      lost = 0;
+      if (port && in.mrw_addr == lt_addr && lt_addr <= REG_INSTR_BYTE) begin
+        // same register: the port's write is taken
+        register_write(in.mrw_addr, in.mrw_data, judged, err_set, err_clear, t);
+        if (!is_program_reg(lt_addr) || judged == IDLE)
+          lost = 1;
+      end else if (port && in.mrw_addr == REG_INSTR_PTR && lt_addr == REG_INSTR_BYTE) begin
+        // the pointer clears the byte count: the ring's byte is lost unless it was the fourth
+        if (judged == IDLE && byte_count != 3)
+          lost = 1;
+        register_write(lt_addr, lt_data, judged, err_set, err_clear, t);
+        register_write(in.mrw_addr, in.mrw_data, judged, err_set, err_clear, t);
+      end else if (port && in.mrw_addr == REG_INSTR_BYTE) begin
+        // a fourth byte stores at the pointer that stood before a pointer write beside it
+        register_write(in.mrw_addr, in.mrw_data, judged, err_set, err_clear, t);
+        register_write(lt_addr, lt_data, judged, err_set, err_clear, t);
+      end else begin
+        register_write(lt_addr, lt_data, judged, err_set, err_clear, t);
+        if (port)
+          register_write(in.mrw_addr, in.mrw_data, judged, err_set, err_clear, t);
+      end
+      if (lost)
+        err_set[ERR_RING_LOST] = 1;
+      if (lt_id >= 0) begin
+        ring_lost_write[lt_id] = lost;
+        ring_access_state[lt_id] = judged;
+      end
+      if (verbose > 0)
+        $display("model %0d: ring write %02h to %02h in cycle %0d, port %s, %s", t, lt_data, lt_addr, t + 1,
+                 port ? $sformatf("%02h to %02h", in.mrw_data, in.mrw_addr) : "idle", lost ? "lost" : "taken");
     endfunction
 
     // --------------------------------------------------------------
@@ -919,6 +988,12 @@
             lt_addr = frame.addr;
             lt_data = frame.data;
             lt_clk0 = in_clk[s];
+            lt_applied = 0;
+            lt_access_clk = access_delay >= 0 ? ring_edge_clk + access_delay : NEVER;
+            if (in_id[s] >= 0) begin
+              ring_take_clk[in_id[s]] = ring_edge_clk;
+              ring_access_clk[in_id[s]] = lt_access_clk;
+            end
             lt_core_reset = 0;
             lt_fall_clk = NEVER;
           end
@@ -1002,7 +1077,10 @@
             if (lt_write) begin
               if (out.data != lt_data)
                 fail($sformatf("ring write response data %02h, expected %02h", out.data, lt_data));
-              if (!lt_core_reset)
+              if (lt_access_clk != NEVER && !lt_applied && !lt_core_reset)
+                fail($sformatf("ring write to %02h answered before cycle %0d, in which the core was to take it", lt_addr,
+                               lt_access_clk));
+              else if (!lt_core_reset && !lt_applied)
                 ring_write_effect(lt_addr, lt_data, lt_clk0, cyc);
             end else begin
               if (!read_matches(lt_addr, out.data, lt_clk0, to_clk))
@@ -1024,7 +1102,7 @@
     endfunction
 
     function void adopt_err(bit [7:0] data, longint from_clk);
-      bit [6:0] later;
+      bit [7:0] later;
       later = 0;
       for (longint c = from_clk; c <= cyc; c++) begin
         int h;
@@ -1032,7 +1110,7 @@
         if (snap_cyc[h] == c)
           later |= snap_err_set[h];
       end
-      err = (err & ~err_x) | (data[6:0] & err_x) | (later & err_x);
+      err = (err & ~err_x) | (data & err_x) | (later & err_x);
       err_x = 0;
     endfunction
 
@@ -1043,7 +1121,10 @@
       bit idle_all;
       bit idle_none;
       bit issuing_all;
-      bit [6:0] set_during;
+      bit [7:0] set_during;
+      bit [7:0] clear_during;
+      int ptr_writes;
+      int byte_writes;
       bit wr_during;
       same = 0;
       cycles = 0;
@@ -1051,6 +1132,9 @@
       idle_none = 1;
       issuing_all = 1;
       set_during = 0;
+      clear_during = 0;
+      ptr_writes = 0;
+      byte_writes = 0;
       wr_during = 0;
       for (longint c = c0; c <= c1; c++) begin
         int h;
@@ -1067,6 +1151,11 @@
         if (snap_state[h] != ISSUING || snap_unsure[h])
           issuing_all = 0;
         set_during |= snap_err_set[h];
+        clear_during |= snap_err_clear[h];
+        if (snap_mrw_addr[h] == int'(REG_INSTR_PTR))
+          ptr_writes++;
+        if (snap_mrw_addr[h] == int'(REG_INSTR_BYTE))
+          byte_writes++;
       end
       for (longint c = c0 - 5; c <= c1; c++) begin
         int h;
@@ -1077,11 +1166,23 @@
 
       if (addr > REG_INSTR_BYTE)
         return;
-      if (same == cycles && cycles > 0)
+      if (same == cycles && cycles > 0) begin
+        // lost in whichever cycle the core took it
+        if (!is_program_reg(addr) || idle_all) begin
+          err[ERR_RING_LOST] = 1;
+          err_x[ERR_RING_LOST] = clear_during[ERR_RING_LOST];
+        end else if (!idle_none) begin
+          ambiguous($sformatf("ring write to %02h lost to the command port during a change of run state", addr));
+        end
         return;
+      end
+      if ((addr == REG_INSTR_BYTE && ptr_writes != 0) || (addr == REG_INSTR_PTR && byte_writes != 0))
+        ambiguous("ring write to the packer beside command port writes to the packer, in an unknown cycle");
       if (same != 0) begin
-        if (addr == REG_ERR)
-          err_x |= data[6:0] & err;
+        if (addr == REG_ERR) begin
+          err_x |= data & err;
+          err_x[ERR_RING_LOST] = 1;
+        end
         else
           ambiguous($sformatf("ring write to %02h meets mode-register writes in some cycles", addr));
         return;
@@ -1113,14 +1214,14 @@
           end
         end
         REG_ERR: begin
-          err_x = (err_x | (data[6:0] & set_during)) & err;
-          err = err & ~(data[6:0] & ~set_during);
+          err_x = (err_x | (data & set_during)) & err;
+          err = err & ~(data & ~set_during);
           err_x = err_x & err;
         end
         default: begin
           if (idle_all) begin
-            bit [6:0] dummy_set;
-            bit [6:0] dummy_clear;
+            bit [7:0] dummy_set;
+            bit [7:0] dummy_clear;
             dummy_set = 0;
             dummy_clear = 0;
             register_write(addr, data, IDLE, dummy_set, dummy_clear, cyc);
