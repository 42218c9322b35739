// Self-checking testbench of pim_channel against pim_model
`timescale 1ns/1fs

interface pim_channel_tb_bus;
  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // command port and global data bus
  logic cmd_mrw_valid = 1'b0;
  logic [6:0] cmd_mrw_addr = '0;
  logic [7:0] cmd_mrw_data = '0;
  logic cmd_step = 1'b0;
  logic cmd_rd_valid = 1'b0;
  logic [2:0] cmd_rd_part = '0;
  logic cmd_rd_acc = 1'b0;
  logic [1:0] cmd_rd_slice = '0;
  logic gdb_wr_valid = 1'b0;
  logic [255:0] gdb_wr_data = '0;
  logic [2:0] gdb_wr_part = '0;
  logic [5:0] gdb_wr_row = '0;
  logic gdb_wr_chop = 1'b0;
  logic gdb_wr_bus_half = 1'b0;
  logic gdb_wr_row_half = 1'b0;
  logic gdb_rd_valid;
  logic [255:0] gdb_rd_data;
  logic [2047:0] bank_rd_data = '0;
  logic [2047:0] bank_wb_data;

  // register ring
  logic ring_in_valid = 1'b0;
  logic ring_in_resp = 1'b0;
  logic [3:0] ring_in_hop = '0;
  logic ring_in_write = 1'b0;
  logic ring_in_refused = 1'b0;
  logic [6:0] ring_in_addr = '0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_resp;
  logic [3:0] ring_out_hop;
  logic ring_out_write;
  logic ring_out_refused;
  logic [6:0] ring_out_addr;
  logic [7:0] ring_out_data;

  // scan, held off
  logic scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

endinterface

module pim_channel_tb;
  import pim_model_pkg::*;

  pim_channel_tb_bus ports ();
  real period_ns = 0.938;
  longint ring_start_fs = 3001251;
  bit clocks_on = 1'b0;
  string run_name = "workload";
  int seed = 1;
  longint watchdog_ns = 200000;

  pim_channel dut (
    .clk(ports.clk),
    .ring_clk(ports.ring_clk),
    .rst_n(ports.rst_n),
    .ring_rst_n(ports.ring_rst_n),
    .cmd_mrw_valid(ports.cmd_mrw_valid),
    .cmd_mrw_addr(ports.cmd_mrw_addr),
    .cmd_mrw_data(ports.cmd_mrw_data),
    .cmd_step(ports.cmd_step),
    .cmd_rd_valid(ports.cmd_rd_valid),
    .cmd_rd_part(ports.cmd_rd_part),
    .cmd_rd_acc(ports.cmd_rd_acc),
    .cmd_rd_slice(ports.cmd_rd_slice),
    .gdb_wr_valid(ports.gdb_wr_valid),
    .gdb_wr_data(ports.gdb_wr_data),
    .gdb_wr_part(ports.gdb_wr_part),
    .gdb_wr_row(ports.gdb_wr_row),
    .gdb_wr_chop(ports.gdb_wr_chop),
    .gdb_wr_bus_half(ports.gdb_wr_bus_half),
    .gdb_wr_row_half(ports.gdb_wr_row_half),
    .gdb_rd_valid(ports.gdb_rd_valid),
    .gdb_rd_data(ports.gdb_rd_data),
    .bank_rd_data(ports.bank_rd_data),
    .bank_wb_data(ports.bank_wb_data),
    .ring_in_valid(ports.ring_in_valid),
    .ring_in_resp(ports.ring_in_resp),
    .ring_in_hop(ports.ring_in_hop),
    .ring_in_write(ports.ring_in_write),
    .ring_in_refused(ports.ring_in_refused),
    .ring_in_addr(ports.ring_in_addr),
    .ring_in_data(ports.ring_in_data),
    .ring_out_valid(ports.ring_out_valid),
    .ring_out_resp(ports.ring_out_resp),
    .ring_out_hop(ports.ring_out_hop),
    .ring_out_write(ports.ring_out_write),
    .ring_out_refused(ports.ring_out_refused),
    .ring_out_addr(ports.ring_out_addr),
    .ring_out_data(ports.ring_out_data),
    .scan_en(ports.scan_en),
    .scan_in(ports.scan_in),
    .scan_out(ports.scan_out)
  );

  // The tests run as methods of a class, so that a simulator compiles each task
  // once rather than copying it into every caller.
  class pim_bench;

    virtual pim_channel_tb_bus bus;
    pim_model model;

    // clock edges in femtoseconds; the generators count the edges
    localparam longint FS_PER_NS = 1000000;
    localparam longint RING_HALF_FS = 5 * FS_PER_NS;
    longint clk_period_fs = 938000;
    longint clk_start_fs = 1000;
    longint ring_start_fs = 3001251;
    longint clk_edges = 0;
    longint last_ring_rise_fs = 0;
    core_in_t drv;
    string test_name = "workload";
    int bench_errors = 0;

    // planned bank read columns, by cycle
    bit [2047:0] planned_column[longint];
    int background_readout_pct = 0;

    // ring requests waiting for their ring cycle
    typedef struct packed {
      ring_frame_t frame;
      longint not_before;
      bit out_of_turn;
      int id;
    } ring_request_t;
    ring_request_t ring_queue[$];
    int ring_next_id = 0;
    int ring_local_id = -1;
    int ring_reset_request = 0;
    int ring_reset_left = 0;
    bit ring_rst_level = 1'b0;
    int pass_through_pct = 0;
    bit ring_reader_on = 0;
    bit reset_thread_done = 0;

    // core resets of minimum length requested from other threads, applied by tick()
    bit core_reset_pending = 0;
    bit core_reset_active = 0;
    int core_reset_left = 0;

    // operand rows as written by the bench, for checks independent of the model
    bit [255:0] written_row[PARTS][ROWS];

    // ------------------------------------------------------------------
    // checks

    task bench_fail(string msg);
      bench_errors++;
      if (bench_errors <= 40)
        $display("CHECK FAILED core %0d ring %0d: %s", model.cyc, model.rcyc, msg);
    endtask

    function bit [2047:0] random_2048();
      bit [2047:0] value;
      for (int i = 0; i < 64; i++)
        value[32*i+:32] = $urandom;
      return value;
    endfunction

    function bit [255:0] random_256();
      bit [255:0] value;
      for (int i = 0; i < 8; i++)
        value[32*i+:32] = $urandom;
      return value;
    endfunction

    // ------------------------------------------------------------------
    // time base

    // clk edge e (odd e rises) at the nearest even femtosecond to its exact time, and ring_clk
    // edge e on an odd femtosecond, so that no ring edge meets a clk edge at any period
    function longint clk_edge_fs(longint e);
      return 2 * ((2 * clk_start_fs + e * clk_period_fs + 2) / 4);
    endfunction

    function longint ring_edge_fs(longint e);
      return ring_start_fs + e * RING_HALF_FS;
    endfunction

    // the time of the last clk edge, at which the bench's own thread runs
    function longint now_fs();
      return clk_edge_fs(clk_edges);
    endfunction

    // clk cycles that cover a time
    function int cycles_for(longint time_fs);
      return int'((time_fs + clk_period_fs - 1) / clk_period_fs);
    endfunction

    function int ring_cycles(int count);
      return cycles_for(count * 2 * RING_HALF_FS);
    endfunction

    // rst_n low for 48 cycles and for 40 ns, whichever is longer
    function int core_reset_min();
      int cycles;
      cycles = cycles_for(40 * FS_PER_NS);
      return cycles > 48 ? cycles : 48;
    endfunction

    // ------------------------------------------------------------------
    // core domain driving

    task clear_requests();
      drv.mrw_valid = 0;
      drv.mrw_addr = 7'($urandom);
      drv.mrw_data = 8'($urandom);
      drv.step = 0;
      drv.rd_valid = 0;
      drv.rd_part = 3'($urandom);
      drv.rd_acc = 1'($urandom);
      drv.rd_slice = 2'($urandom);
      drv.wr_valid = 0;
      drv.wr_data = random_256();
      drv.wr_part = 3'($urandom);
      drv.wr_row = 6'($urandom);
      drv.wr_chop = 1'($urandom);
      drv.wr_bus_half = 1'($urandom);
      drv.wr_row_half = 1'($urandom);
      drv.bank_rd = random_2048();
    endtask

    // One clk cycle: drive the requests in drv, let the model take them, and check the next cycle
    task tick();
      if (core_reset_pending && !core_reset_active) begin
        core_reset_pending = 0;
        core_reset_active = 1;
        core_reset_left = core_reset_min();
        drv.rst_n = 0;
      end else if (core_reset_active) begin
        core_reset_left--;
        if (core_reset_left == 0) begin
          core_reset_active = 0;
          drv.rst_n = 1;
        end
      end
      if (planned_column.exists(model.cyc)) begin
        drv.bank_rd = planned_column[model.cyc];
        planned_column.delete(model.cyc);
      end
      if (!drv.rd_valid && background_readout_pct > 0 && $urandom_range(99) < background_readout_pct) begin
        drv.rd_valid = 1;
        drv.rd_part = 3'($urandom);
        drv.rd_acc = 1'($urandom);
        drv.rd_slice = 2'($urandom);
      end
      if (model.verbose > 0 && bus.rst_n !== drv.rst_n)
        $display("core %0d ring %0d: rst_n %b", model.cyc, model.rcyc, drv.rst_n);
      bus.rst_n = drv.rst_n;
      bus.cmd_mrw_valid = drv.mrw_valid;
      bus.cmd_mrw_addr = drv.mrw_addr;
      bus.cmd_mrw_data = drv.mrw_data;
      bus.cmd_step = drv.step;
      bus.cmd_rd_valid = drv.rd_valid;
      bus.cmd_rd_part = drv.rd_part;
      bus.cmd_rd_acc = drv.rd_acc;
      bus.cmd_rd_slice = drv.rd_slice;
      bus.gdb_wr_valid = drv.wr_valid;
      bus.gdb_wr_data = drv.wr_data;
      bus.gdb_wr_part = drv.wr_part;
      bus.gdb_wr_row = drv.wr_row;
      bus.gdb_wr_chop = drv.wr_chop;
      bus.gdb_wr_bus_half = drv.wr_bus_half;
      bus.gdb_wr_row_half = drv.wr_row_half;
      bus.bank_rd_data = drv.bank_rd;
      model.step(drv);
      clear_requests();
      @(negedge bus.clk);
      model.check_core(bus.bank_wb_data, bus.gdb_rd_valid, bus.gdb_rd_data);
      if (model.verbose > 2)
        $display("cycle %0d: rd request %b step %b mrw %b wr %b, gdb_rd_valid %b expected %b, state %s",
                 model.cyc - 1, bus.cmd_rd_valid, bus.cmd_step, bus.cmd_mrw_valid, bus.gdb_wr_valid,
                 bus.gdb_rd_valid, model.rd_valid, model.state.name());
      if (model.verbose > 2 && bus.gdb_rd_valid)
        $display("  gdb_rd_data %h", bus.gdb_rd_data);
    endtask

    task idle(int cycles);
      repeat (cycles) tick();
    endtask

    task tick_until(longint cycle);
      while (model.cyc < cycle)
        tick();
    endtask

    task mrw(bit [6:0] addr, bit [7:0] data);
      drv.mrw_valid = 1;
      drv.mrw_addr = addr;
      drv.mrw_data = data;
      tick();
    endtask

    task load_program(bit [11:0] program_words[$], int first = 0);
      mrw(REG_INSTR_PTR, 8'(first));
      foreach (program_words[i]) begin
        mrw(REG_INSTR_BYTE, program_words[i][7:0]);
        mrw(REG_INSTR_BYTE, {4'd0, program_words[i][11:8]});
        mrw(REG_INSTR_BYTE, 8'd0);
        mrw(REG_INSTR_BYTE, 8'd0);
      end
    endtask

    task configure(int last, int shift, int l0_start = 0, int l0_count = 0, int l1_start = 0,
                             int l1_count = 0, int l2_start = 0, int l2_count = 0);
      mrw(REG_PROG_LAST, 8'(last));
      mrw(REG_SHIFT, 8'(shift));
      mrw(REG_LOOP0_START, 8'(l0_start));
      mrw(REG_LOOP0_COUNT, 8'(l0_count));
      mrw(REG_LOOP1_START, 8'(l1_start));
      mrw(REG_LOOP1_COUNT, 8'(l1_count));
      mrw(REG_LOOP2_START, 8'(l2_start));
      mrw(REG_LOOP2_COUNT, 8'(l2_count));
    endtask

    function bit write_taken();
      return drv.rst_n && model.next_state() == IDLE && model.accepting() && model.last_full_accept != model.cyc - 1;
    endfunction

    task write_full(int part, int row, bit [255:0] data);
      drv.wr_valid = 1;
      drv.wr_chop = 0;
      drv.wr_part = 3'(part);
      drv.wr_row = 6'(row);
      drv.wr_data = data;
      if (write_taken())
        written_row[part][row] = data;
      tick();
    endtask

    task write_chop(int part, int row, bit row_half, bit bus_half, bit [255:0] data);
      drv.wr_valid = 1;
      drv.wr_chop = 1;
      drv.wr_part = 3'(part);
      drv.wr_row = 6'(row);
      drv.wr_row_half = row_half;
      drv.wr_bus_half = bus_half;
      drv.wr_data = data;
      if (write_taken())
        written_row[part][row][128*row_half+:128] = data[128*bus_half+:128];
      tick();
    endtask

    task write_rows(int first_row, int rows);
      for (int r = first_row; r < first_row + rows; r++)
        for (int p = 0; p < PARTS; p++) begin
          write_full(p, r, random_256());
          tick();
        end
    endtask

    task readout(int part, bit from_acc, int slice);
      drv.rd_valid = 1;
      drv.rd_part = 3'(part);
      drv.rd_acc = from_acc;
      drv.rd_slice = 2'(slice);
    endtask

    task start_run();
      mrw(REG_CTRL, 8'h01);
    endtask

    task plan_column(longint cycle, bit [2047:0] column);
      planned_column[cycle] = column;
    endtask

    // strobe in every cycle while the model issues
    task strobe_all(int limit = 100000);
      int count;
      count = 0;
      while (model.next_state() == ISSUING && count < limit) begin
        drv.step = 1;
        tick();
        count++;
      end
    endtask

    task wait_idle();
      int guard;
      guard = 0;
      while ((model.state != IDLE || model.next_state() != IDLE) && guard < 100000) begin
        tick();
        guard++;
      end
      idle(12);
    endtask

    task run_program();
      start_run();
      strobe_all();
      wait_idle();
    endtask

    task core_reset(int cycles);
      drv.rst_n = 0;
      idle(cycles);
      drv.rst_n = 1;
      tick();
    endtask

    // ------------------------------------------------------------------
    // register ring driving

    function int ring_push(ring_frame_t frame, longint not_before = 0, bit out_of_turn = 0);
      ring_request_t request;
      request.frame = frame;
      request.not_before = not_before;
      request.out_of_turn = out_of_turn;
      request.id = ring_next_id;
      ring_next_id++;
      ring_queue.push_back(request);
      return request.id;
    endfunction

    function ring_frame_t local_request(bit write, bit [6:0] addr, bit [7:0] data);
      ring_frame_t frame;
      frame.valid = 1;
      frame.resp = 0;
      frame.hop = 0;
      frame.write = write;
      frame.refused = 0;
      frame.addr = addr;
      frame.data = write ? data : 8'($urandom);
      return frame;
    endfunction

    function ring_frame_t passing_frame();
      ring_frame_t frame;
      frame = ring_frame_t'($urandom);
      frame.valid = 1;
      if (!frame.resp) begin
        if (frame.hop == 0)
          frame.hop = 4'($urandom_range(15, 1));
        frame.refused = 0;
      end
      return frame;
    endfunction

    task ring_wait(int id);
      int guard;
      guard = 0;
      while (model.status_of(id) == RING_PENDING && guard < 20000) begin
        tick();
        guard++;
      end
      if (model.status_of(id) == RING_PENDING)
        bench_fail($sformatf("ring request %0d never completed", id));
    endtask

    task ring_read(bit [6:0] addr, output bit [7:0] data, output ring_status_e status);
      int id;
      id = ring_push(local_request(0, addr, 0));
      ring_wait(id);
      status = model.status_of(id);
      data = model.ring_result.exists(id) ? model.ring_result[id] : 8'd0;
    endtask

    task ring_write(bit [6:0] addr, bit [7:0] data, output ring_status_e status);
      int id;
      id = ring_push(local_request(1, addr, data));
      ring_wait(id);
      status = model.status_of(id);
    endtask

    // read a register and hold it to a value the test knows
    task expect_reg(bit [6:0] addr, bit [7:0] expected, string what);
      bit [7:0] data;
      ring_status_e status;
      ring_read(addr, data, status);
      if (status != RING_DONE)
        bench_fail($sformatf("%s: ring read of %02h not done (%s)", what, addr, status.name()));
      else if (data != expected)
        bench_fail($sformatf("%s: register %02h reads %02h, expected %02h", what, addr, data, expected));
    endtask

    task expect_err(bit [6:0] bits, string what);
      expect_reg(REG_ERR, {1'b0, bits}, what);
    endtask

    task clear_err();
      mrw(REG_ERR, 8'h7f);
    endtask

    task ring_thread();
      forever begin
        ring_frame_t out;
        ring_frame_t frame;
        int id;
        @(negedge bus.ring_clk);
        out = {bus.ring_out_valid, bus.ring_out_resp, bus.ring_out_hop, bus.ring_out_write, bus.ring_out_refused, bus.ring_out_addr,
               bus.ring_out_data};
        model.ring_check(out);

        // ring reset, held for whole ring cycles
        if (ring_rst_level && ring_reset_request > 0 && !(model.lt_active && model.lt_write)) begin
          ring_reset_left = ring_reset_request;
          ring_reset_request = 0;
          ring_rst_level = 0;
          if (model.verbose > 0)
            $display("core %0d ring %0d: ring_rst_n 0", model.cyc, model.rcyc);
          bus.ring_rst_n <= #0.001 1'b0;
          model.ring_reset_fall();
        end else if (!ring_rst_level && ring_reset_left > 0) begin
          ring_reset_left--;
          if (ring_reset_left == 0) begin
            ring_rst_level = 1;
            bus.ring_rst_n <= #0.001 1'b1;
            model.ring_reset_release();
          end
        end

        frame = ring_frame_t'($urandom);
        frame.valid = 0;
        id = -1;
        if (ring_queue.size() > 0 && ring_queue[0].not_before <= model.rcyc) begin
          bit is_local;
          is_local = !ring_queue[0].frame.resp && ring_queue[0].frame.hop == 0;
          if (!is_local || ring_queue[0].out_of_turn || ring_local_id < 0
              || model.status_of(ring_local_id) != RING_PENDING) begin
            ring_request_t request;
            request = ring_queue.pop_front();
            frame = request.frame;
            id = request.id;
            if (is_local)
              ring_local_id = id;
          end
        end
        if (!frame.valid && pass_through_pct > 0 && $urandom_range(99) < pass_through_pct)
          frame = passing_frame();
        {bus.ring_in_valid, bus.ring_in_resp, bus.ring_in_hop, bus.ring_in_write, bus.ring_in_refused, bus.ring_in_addr,
         bus.ring_in_data} = frame;
        if (model.verbose > 1 && frame.valid)
          $display("core %0d ring %0d: frame %p id %0d", model.cyc, model.rcyc, frame, id);
        model.ring_input(frame, id);
      end
    endtask

    // ------------------------------------------------------------------
    // common start: both resets from time zero, then released

    task start_up();
      drv = '0;
      drv.rst_n = 0;
      clear_requests();
      @(negedge bus.clk);
      idle(core_reset_min() + 8);
      while (model.rcyc < 5)
        tick();
      ring_reset_left = 1;
      drv.rst_n = 1;
      idle(4);
      // wait until the ring stop sees the core out of reset
      while (!(model.core_ok_for_ring() && model.rcyc >= model.ring_rel_rcyc + 2))
        tick();
    endtask

    // ------------------------------------------------------------------
    // tests

    // The workload: back-to-back tiles on seventeen operand rows. Loop 0 repeats a
    // tile that the next MUL closes, loop 1 adds a tile closed by its flag.
    task test_workload();
      bit [11:0] words[$];
      longint issued_before;
      start_up();
      configure(18, 9, 0, 15, 0, 7, 0, 1);
      write_rows(0, 17);
      words.push_back(instr(OP_MUL, 0));
      for (int i = 1; i <= 7; i++)
        words.push_back(instr(OP_MAC, 6'(i)));
      words.push_back(instr(OP_WB, 0, 0, 3'b001));
      words.push_back(instr(OP_MUL, 8));
      words.push_back(instr(OP_MAC, 9));
      words.push_back(instr(OP_MAC, 10));
      words.push_back(instr(OP_MAC, 11, 1));
      for (int i = 12; i <= 16; i++)
        words.push_back(instr(OP_MAC, 6'(i)));
      words.push_back(instr(OP_WB, 0, 0, 3'b110));
      load_program(words);
      idle(8);

      background_readout_pct = 30;
      issued_before = model.issued;
      model.figure_on = 1;
      start_run();
      strobe_all();
      model.figure_on = 0;
      wait_idle();
      background_readout_pct = 0;

      if (model.issued - issued_before != 2464)
        bench_fail($sformatf("workload issued %0d steps, expected 2464", model.issued - issued_before));
      expect_err(0, "workload");
      expect_reg(REG_CTRL, 0, "workload run ended");
      if (model.figure_first >= 0)
        $display("FIGURE columns_per_cycle %.3f",
                 real'(model.figure_steps) / real'(model.figure_last - model.figure_first + 1));
      else
        bench_fail("no column steps counted");
    endtask

    // Column to accumulator in 4 cycles, and lockstep write-back in all partitions
    task test_latency();
      bit [11:0] words[$];
      longint strobe_cycle;
      bit [255:0] slice_early;
      bit [255:0] slice_late;
      bit [2047:0] wb_before;
      bit [2047:0] wb_at_4;
      start_up();
      write_rows(0, 8);
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MAC, 2, 1), instr(OP_WB), instr(OP_MUL, 3, 1),
                instr(OP_MAC, 4), instr(OP_WB), instr(OP_MUL, 5), instr(OP_MUL, 6, 1), instr(OP_WB)};
      load_program(words);
      configure(words.size() - 1, 8);
      start_run();
      for (int i = 0; i < words.size(); i++) begin
        int part;
        int slice;
        part = $urandom_range(7);
        slice = $urandom_range(3);
        drv.step = 1;
        strobe_cycle = model.cyc;
        wb_before = bus.bank_wb_data;
        tick();
        if (words[i][1:0] == OP_WB) begin
          tick_until(strobe_cycle + 4);
          wb_at_4 = bus.bank_wb_data;
          tick();
          if (wb_at_4 !== wb_before)
            bench_fail("write-back port changed before cycle t+5");
          for (int p = 0; p < PARTS; p++)
            if (bus.bank_wb_data[256*p+:256] === wb_before[256*p+:256])
              bench_fail($sformatf("partition %0d write-back port did not change in cycle t+5", p));
        end else begin
          // a readout at c+4 must not see the step, one at c+5 must
          tick_until(strobe_cycle + 4);
          readout(part, 1, slice);
          tick();
          readout(part, 1, slice);
          tick();
          tick_until(strobe_cycle + 11);
          slice_early = bus.gdb_rd_data;
          tick();
          slice_late = bus.gdb_rd_data;
          if (slice_early === slice_late)
            bench_fail($sformatf("accumulator slice unchanged across cycles c+4 and c+5 (step %0d)", i));
        end
        tick_until(strobe_cycle + 14);
      end
      wait_idle();

      // back to back, with a readout in every cycle
      words.delete();
      for (int i = 0; i < 24; i++)
        words.push_back(instr(i % 6 == 0 ? OP_MUL : (i % 6 == 5 ? OP_WB : OP_MAC), 6'($urandom_range(7)),
                              1'(i % 12 == 3)));
      load_program(words);
      configure(words.size() - 1, 7, 0, 2);
      background_readout_pct = 100;
      run_program();
      background_readout_pct = 0;
      expect_reg(REG_CTRL, 0, "latency runs ended");
    endtask

    // MUL steps on a column of ones copy each operand row to the write-back port,
    // where it is compared with the row that the bench wrote
    task check_rows_by_wb(int rows[$]);
      bit [11:0] words[$];
      bit [2047:0] ones;
      longint wb_cycle[$];
      int wb_row[$];
      for (int i = 0; i < 2048; i += 8)
        ones[i+:8] = 8'h01;
      foreach (rows[i]) begin
        words.push_back(instr(OP_MUL, 6'(rows[i]), 1));
        repeat (5) words.push_back(instr(OP_NOP));
        words.push_back(instr(OP_WB));
      end
      load_program(words);
      configure(words.size() - 1, 0);
      start_run();
      for (int i = 0; i < words.size() || wb_cycle.size() > 0; i++) begin
        if (i < words.size()) begin
          if (words[i][1:0] == OP_MUL)
            plan_column(model.cyc + 5, ones);
          if (words[i][1:0] == OP_WB) begin
            wb_cycle.push_back(model.cyc + 5);
            wb_row.push_back(rows[i/7]);
          end
          drv.step = 1;
        end
        tick();
        if (wb_cycle.size() > 0 && model.cyc == wb_cycle[0]) begin
          for (int p = 0; p < PARTS; p++)
            if (bus.bank_wb_data[256*p+:256] !== written_row[p][wb_row[0]])
              bench_fail($sformatf("row %0d of partition %0d written back as %h, written %h", wb_row[0], p,
                                   bus.bank_wb_data[256*p+:256], written_row[p][wb_row[0]]));
          void'(wb_cycle.pop_front());
          void'(wb_row.pop_front());
        end
      end
      wait_idle();
    endtask

    // Operand writes: full and chopped, both bus halves and both row halves
    task test_opwrite();
      int rows[$];
      start_up();
      write_rows(0, 16);

      // chopped halves over full rows, every combination of bus half and row half
      for (int p = 0; p < PARTS; p++)
        for (int r = 0; r < 4; r++) begin
          write_chop(p, r, r[0], r[1], random_256());
          tick();
        end
      for (int p = 0; p < PARTS; p++)
        for (int r = 4; r < 8; r++) begin
          write_chop(p, r, 0, 1, random_256());
          write_chop(p, r, 1, 0, random_256());
        end
      idle(4);
      rows = '{0, 1, 2, 3};
      check_rows_by_wb(rows);
      rows = '{4, 5, 6, 7};
      check_rows_by_wb(rows);
      expect_err(0, "operand writes");

      // a write in the cycle after a full write is refused
      write_full(2, 9, random_256());
      write_chop(2, 10, 1, 1, random_256());
      idle(2);
      expect_err(7'h40, "WR_BUSY");
      clear_err();
      write_chop(3, 9, 0, 0, random_256());
      write_chop(3, 9, 1, 1, random_256());
      write_full(4, 9, random_256());
      tick();
      write_full(4, 10, random_256());
      tick();
      expect_err(0, "writes with the gap kept");
      rows = '{9, 10};
      check_rows_by_wb(rows);

      // START three cycles after an accepted write is refused, four is taken
      write_full(5, 11, random_256());
      idle(2);
      start_run();
      idle(4);
      expect_err(7'h20, "START_EARLY at the boundary");
      expect_reg(REG_CTRL, 0, "refused start");
      clear_err();
      idle(4);
      write_chop(5, 11, 0, 1, random_256());
      idle(3);
      start_run();
      strobe_all();
      wait_idle();
      expect_err(0, "start four cycles after a write");

      // a refused write does not count towards the gap
      write_full(6, 12, random_256());
      write_full(6, 13, random_256());
      idle(2);
      start_run();
      strobe_all();
      wait_idle();
      expect_err(7'h40, "start after a refused write");
      clear_err();

      // high rows: full rows, then a random half of every row of one partition
      rows = '{33, 62, 63};
      foreach (rows[i])
        for (int p = 0; p < PARTS; p++) begin
          write_full(p, rows[i], random_256());
          tick();
        end
      for (int r = 0; r < ROWS; r++)
        write_chop($urandom_range(7), r, 1'($urandom), 1'($urandom), random_256());
      idle(4);
      check_rows_by_wb(rows);
      expect_err(0, "operand writes at the end");
    endtask

    // Readout of every partition, the holding row and every slice, and the first
    // cycle in which a readout sees a new holding row
    task test_readout();
      bit [11:0] words[$];
      longint close_cycle;
      bit [255:0] old_row;
      bit [255:0] new_row;
      start_up();
      write_rows(0, 8);
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MAC, 2, 1), instr(OP_MUL, 3), instr(OP_MAC, 4),
                instr(OP_MUL, 5), instr(OP_MAC, 6, 1), instr(OP_WB)};
      load_program(words);
      configure(words.size() - 1, 8);
      start_run();
      foreach (words[i]) begin
        int part;
        bit closes_flag;
        bit closes_mul;
        part = $urandom_range(7);
        closes_flag = words[i][2];
        closes_mul = words[i][1:0] == OP_MUL && model.sum_open;
        close_cycle = model.cyc;
        drv.step = 1;
        tick();
        if (closes_flag || closes_mul) begin
          // close flag: first seen by a readout at c+6; closing MUL: at c+5
          longint first_seen;
          first_seen = close_cycle + (closes_flag ? 6 : 5);
          tick_until(first_seen - 1);
          readout(part, 0, 0);
          tick();
          readout(part, 0, 0);
          tick();
          tick_until(first_seen + 6);
          old_row = bus.gdb_rd_data;
          tick();
          new_row = bus.gdb_rd_data;
          if (old_row === new_row)
            bench_fail($sformatf("holding row of partition %0d unchanged in the first cycle that sees it", part));
        end
        tick_until(close_cycle + 16);
      end
      wait_idle();

      // every partition, holding row and all slices, in back-to-back cycles
      for (int p = 0; p < PARTS; p++)
        for (int s = 0; s < 5; s++) begin
          readout(p, s < 4, s % 4);
          tick();
        end
      idle(10);

      // in every cycle of a run, draining included
      words.delete();
      for (int i = 0; i < 24; i++)
        words.push_back(instr(i % 6 == 0 ? OP_MUL : (i % 6 == 5 ? OP_WB : OP_MAC), 6'(i % 8)));
      load_program(words);
      configure(words.size() - 1, 7);
      start_run();
      while (model.next_state() != IDLE || model.state != IDLE) begin
        drv.step = model.next_state() == ISSUING;
        readout($urandom_range(7), 1'($urandom), $urandom_range(3));
        tick();
      end
      idle(10);
      expect_err(0, "readout");
    endtask

    // Loops: counts 0, 1 and 255, nesting, several end flags on one instruction, pc wrap
    task test_loops();
      bit [11:0] words[$];
      int counts[3];
      longint issued_before;
      start_up();
      write_rows(0, 12);
      background_readout_pct = 40;
      counts = '{0, 1, 255};

      // a loop body of one instruction
      foreach (counts[k]) begin
        words = '{instr(OP_MUL, 0), instr(OP_MAC, 1, 0, 3'b001), instr(OP_MAC, 2, 1), instr(OP_NOP),
                  instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_WB)};
        load_program(words);
        configure(8, 8, 1, counts[k]);
        issued_before = model.issued;
        run_program();
        if (model.issued - issued_before != 9 + counts[k])
          bench_fail($sformatf("loop count %0d issued %0d steps", counts[k], model.issued - issued_before));
        expect_err(0, $sformatf("loop count %0d", counts[k]));
        expect_reg(REG_CTRL, 0, "loop run ended");
      end

      // three loops ending on one instruction
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MAC, 2, 0, 3'b111), instr(OP_MAC, 3, 1),
                instr(OP_MAC, 4), instr(OP_MAC, 5), instr(OP_MAC, 6), instr(OP_MAC, 7), instr(OP_MAC, 8),
                instr(OP_WB)};
      load_program(words);
      configure(9, 7, 2, 1, 1, 2, 0, 1);
      run_program();
      expect_err(0, "nested loops on one end");

      // nested loops, each with its own end
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MAC, 2, 0, 3'b001), instr(OP_MAC, 3, 0, 3'b010),
                instr(OP_MUL, 4), instr(OP_MAC, 5, 1), instr(OP_MAC, 6), instr(OP_MAC, 7), instr(OP_MAC, 8),
                instr(OP_MAC, 9), instr(OP_MAC, 10), instr(OP_WB, 0, 0, 3'b100), instr(OP_MUL, 11, 1)};
      load_program(words);
      configure(12, 8, 1, 3, 1, 2, 0, 2);
      run_program();
      expect_err(0, "nested loops");

      // a loop that jumps to entry 30 and wraps to 0
      words.delete();
      for (int i = 0; i < 32; i++)
        words.push_back(instr(i == 0 || i == 30 ? OP_MUL : OP_MAC, 6'(i % 12)));
      words[3] = instr(OP_MAC, 3, 0, 3'b001);
      load_program(words);
      configure(3, 8, 30, 2);
      issued_before = model.issued;
      run_program();
      if (model.issued - issued_before != 16)
        bench_fail($sformatf("wrapping loop issued %0d steps, expected 16", model.issued - issued_before));
      expect_err(0, "wrapping loop");

      // every loop at its maximum count, ended by an abort
      words = '{instr(OP_MUL, 0, 0, 3'b001), instr(OP_MAC, 1, 0, 3'b011), instr(OP_MAC, 2, 1, 3'b111)};
      load_program(words);
      configure(2, 9, 0, 255, 1, 255, 2, 255);
      start_run();
      strobe_all(300);
      mrw(REG_CTRL, 8'h02);
      wait_idle();
      background_readout_pct = 0;
      expect_err(0, "aborted long loop");
    endtask

    // Drain boundary: with the last issue or an abort in cycle t, a strobe, an operand write and a
    // program write in cycle t+8 meet DRAINING and are refused, the same in cycle t+9 meet IDLE
    task drain_boundary(bit by_abort);
      bit [11:0] words[$];
      longint t;
      string after;
      after = "the last issue";
      if (by_abort)
        after = "an abort";
      write_rows(20, 2);
      words = '{instr(OP_MUL, 0, 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
                instr(OP_WB, 0, 0, 3'b001)};
      load_program(words);
      configure(6, 4, 0, by_abort ? 255 : 0);
      start_run();
      if (by_abort) begin
        // strobes stop, then the abort ends the run without one
        strobe_all(17);
        idle(5);
        mrw(REG_CTRL, 8'h02);
      end else begin
        strobe_all();
      end
      t = model.cyc - 1;
      if (model.t_draining != t + 2 || model.t_idle != t + 10)
        bench_fail($sformatf("model drains from cycle %0d to %0d after %s in cycle %0d", model.t_draining, model.t_idle,
                             after, t));

      tick_until(t + 8);
      drv.step = 1;
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_SHIFT;
      drv.mrw_data = 8'h11;
      write_chop(2, 20, 0, 1, random_256());
      drv.step = 1;
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_LOOP2_COUNT;
      drv.mrw_data = 8'h5a;
      write_chop(2, 21, 1, 0, random_256());
      idle(4);
      expect_err(7'h0f, {"requests in cycles t+8 and t+9 after ", after});
      expect_reg(REG_SHIFT, 8'h04, {"program write in cycle t+8 after ", after});
      expect_reg(REG_LOOP2_COUNT, 8'h5a, {"program write in cycle t+9 after ", after});
      clear_err();
      check_rows_by_wb('{20, 21});
    endtask

    // Errors: every bit from its event, write-one-to-clear, the set that wins
    task test_errors();
      bit [11:0] words[$];
      ring_status_e status;
      longint issued_before;
      int id;
      start_up();
      write_rows(0, 8);
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MAC, 2, 1), instr(OP_NOP), instr(OP_NOP),
                instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_WB)};
      load_program(words);
      configure(8, 3);

      // STEP_IDLE, cleared from the command port
      drv.step = 1;
      tick();
      idle(2);
      expect_err(7'h04, "STEP_IDLE");
      mrw(REG_ERR, 8'h04);
      expect_err(0, "STEP_IDLE cleared");

      // OPW_DROP and PROG_DROP during a run; the dropped writes change nothing
      start_run();
      drv.step = 1;
      tick();
      write_full(1, 0, random_256());
      mrw(REG_SHIFT, 8'h11);
      mrw(REG_INSTR_BYTE, 8'h55);
      strobe_all();
      wait_idle();
      expect_err(7'h03, "OPW_DROP and PROG_DROP");
      expect_reg(REG_SHIFT, 8'h03, "SHIFT after a dropped write");
      ring_write(REG_ERR, 8'h01, status);
      expect_err(7'h02, "OPW_DROP cleared from the ring");
      ring_write(REG_ERR, 8'h7d, status);
      expect_err(7'h02, "ring write of zero to PROG_DROP");
      ring_write(REG_ERR, 8'h02, status);
      expect_err(0, "PROG_DROP cleared from the ring");
      run_program();
      expect_err(0, "run after dropped writes");

      // a program write in the last draining cycle is dropped, in the first idle cycle taken
      start_run();
      strobe_all();
      while (model.next_state() != IDLE) begin
        if (model.t_idle == model.cyc + 2)
          mrw(REG_SHIFT, 8'h05);
        else
          tick();
      end
      mrw(REG_SHIFT, 8'h06);
      idle(4);
      expect_err(7'h02, "program write while draining");
      expect_reg(REG_SHIFT, 8'h06, "program write when idle");
      clear_err();
      drain_boundary(0);
      drain_boundary(1);
      load_program(words);
      configure(8, 3);

      // an abort still issues the strobe of its own cycle; the next strobe is late
      issued_before = model.issued;
      start_run();
      drv.step = 1;
      tick();
      drv.step = 1;
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_CTRL;
      drv.mrw_data = 8'h03;
      tick();
      drv.step = 1;
      tick();
      if (model.issued - issued_before != 2)
        bench_fail("abort did not stop issue after its own cycle");
      wait_idle();
      expect_err(7'h08, "STEP_LATE after abort");
      clear_err();

      // WB five steps after a close flag
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1, 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
                instr(OP_NOP), instr(OP_WB)};
      load_program(words);
      configure(6, 2);
      run_program();
      expect_err(7'h10, "WB_EARLY");
      clear_err();

      // START_EARLY and WR_BUSY
      write_full(3, 7, random_256());
      start_run();
      idle(3);
      expect_err(7'h20, "START_EARLY");
      write_full(3, 7, random_256());
      write_full(3, 6, random_256());
      idle(2);
      expect_err(7'h60, "WR_BUSY");
      clear_err();
      idle(2);

      // start and abort in one write act as abort alone; a start in a run is ignored
      words = '{instr(OP_MUL, 0, 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
                instr(OP_WB)};
      load_program(words);
      configure(6, 2);
      mrw(REG_CTRL, 8'h03);
      idle(3);
      expect_reg(REG_CTRL, 0, "start with abort");
      start_run();
      drv.step = 1;
      tick();
      mrw(REG_CTRL, 8'h01);
      strobe_all();
      wait_idle();
      expect_err(0, "start during a run");

      // an event in the cycle of its clear stays set; with the clear a cycle before it
      // also stays set, and with the clear a cycle after it is cleared
      for (int offset = -1; offset <= 1; offset++) begin
        if (offset == -1) begin
          mrw(REG_ERR, 8'h04);
          drv.step = 1;
          tick();
        end else if (offset == 0) begin
          drv.mrw_valid = 1;
          drv.mrw_addr = REG_ERR;
          drv.mrw_data = 8'h04;
          drv.step = 1;
          tick();
        end else begin
          drv.step = 1;
          tick();
          mrw(REG_ERR, 8'h04);
        end
        idle(2);
        expect_err(offset <= 0 ? 7'h04 : 7'h00, $sformatf("STEP_IDLE with its clear at offset %0d", offset));
        clear_err();
      end

      // the same cycle for WR_BUSY, OPW_DROP, STEP_LATE and WB_EARLY
      write_full(4, 8, random_256());
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_ERR;
      drv.mrw_data = 8'h40;
      write_chop(4, 9, 0, 0, random_256());
      idle(2);
      expect_err(7'h40, "WR_BUSY with its clear");
      clear_err();
      words = '{instr(OP_MAC, 0), instr(OP_MAC, 1)};
      load_program(words);
      configure(1, 0);
      start_run();
      drv.step = 1;
      tick();
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_ERR;
      drv.mrw_data = 8'h01;
      write_full(0, 0, random_256());
      drv.step = 1;
      tick();
      drv.step = 1;
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_ERR;
      drv.mrw_data = 8'h08;
      tick();
      wait_idle();
      expect_err(7'h09, "OPW_DROP and STEP_LATE with their clears");
      clear_err();
      words = '{instr(OP_MUL, 0, 1), instr(OP_WB)};
      load_program(words);
      configure(1, 0);
      start_run();
      drv.step = 1;
      tick();
      drv.step = 1;
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_ERR;
      drv.mrw_data = 8'h10;
      tick();
      wait_idle();
      expect_err(7'h10, "WB_EARLY with its clear");
      clear_err();

      // two writers on ERR: the mode-register write wins in every cycle, the ring write is dropped
      drv.step = 1;
      tick();
      idle(2);
      id = ring_push(local_request(1, REG_ERR, 8'h04));
      while (model.status_of(id) == RING_PENDING) begin
        drv.mrw_valid = 1;
        drv.mrw_addr = REG_ERR;
        drv.mrw_data = 8'h00;
        tick();
      end
      mrw(REG_ERR, 8'h00);
      idle(2);
      if (model.status_of(id) != RING_DONE)
        bench_fail("ring write beside a mode-register write not answered normally");
      expect_err(7'h04, "ring write dropped for a mode-register write to the same register");
      // two writers on different registers: both taken
      id = ring_push(local_request(1, REG_LOOP1_COUNT, 8'h9a));
      while (model.status_of(id) == RING_PENDING) begin
        drv.mrw_valid = 1;
        drv.mrw_addr = REG_SHIFT;
        drv.mrw_data = 8'h0c;
        tick();
      end
      expect_reg(REG_LOOP1_COUNT, 8'h9a, "ring write beside a mode-register write");
      expect_reg(REG_SHIFT, 8'h0c, "mode-register write beside a ring write");
      clear_err();

      // unused addresses and bits
      ring_write(7'h0c, 8'h55, status);
      mrw(7'h0d, 8'h66);
      expect_reg(7'h0c, 0, "unused address");
      expect_reg(7'h0d, 0, "unused address");
      expect_reg(7'h7f, 0, "unused address");
      ring_write(REG_PROG_LAST, 8'hff, status);
      expect_reg(REG_PROG_LAST, 8'h1f, "unused bits of PROG_LAST");
      mrw(REG_LOOP2_START, 8'hea);
      expect_reg(REG_LOOP2_START, 8'h0a, "unused bits of LOOP2_START");
      ring_write(REG_CTRL, 8'hfc, status);
      expect_reg(REG_CTRL, 0, "CTRL written without START");
      expect_err(0, "unused addresses");

      // packer: INSTR_PTR clears the byte count, the fourth byte stores and increments
      mrw(REG_INSTR_PTR, 8'd5);
      mrw(REG_INSTR_BYTE, 8'hff);
      mrw(REG_INSTR_PTR, 8'd31);
      expect_reg(REG_INSTR_PTR, 8'd31, "INSTR_PTR");
      words = '{instr(OP_MUL, 3, 1)};
      mrw(REG_INSTR_BYTE, words[0][7:0]);
      mrw(REG_INSTR_BYTE, {4'd0, words[0][11:8]});
      mrw(REG_INSTR_BYTE, 8'd0);
      expect_reg(REG_INSTR_PTR, 8'd31, "INSTR_PTR before the fourth byte");
      mrw(REG_INSTR_BYTE, 8'd0);
      expect_reg(REG_INSTR_PTR, 8'd0, "INSTR_PTR wraps");
      words = '{instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP), instr(OP_WB)};
      load_program(words);
      // entry 6 written from the ring
      ring_write(REG_INSTR_PTR, 8'd6, status);
      words = '{instr(OP_MUL, 2, 0, 3'b001)};
      ring_write(REG_INSTR_BYTE, words[0][7:0], status);
      ring_write(REG_INSTR_BYTE, {4'd0, words[0][11:8]}, status);
      ring_write(REG_INSTR_BYTE, 8'd0, status);
      ring_write(REG_INSTR_BYTE, 8'd0, status);
      expect_reg(REG_INSTR_PTR, 8'd7, "ring writes to the packer");
      // loop 0 from entry 6 to entry 31 and back
      configure(6, 1, 31, 1);
      issued_before = model.issued;
      run_program();
      if (model.issued - issued_before != 15)
        bench_fail($sformatf("packer program issued %0d steps, expected 15", model.issued - issued_before));
      expect_err(0, "packer program");
    endtask

    task wait_first_half_of_ring_cycle();
      while (!(now_fs() - last_ring_rise_fs > FS_PER_NS / 5 && now_fs() - last_ring_rise_fs < 7 * FS_PER_NS / 2))
        tick();
    endtask

    // Core reset alone: mid-run with ring traffic, the ring stop keeps working, and
    // the first cycle in which the command port accepts
    task test_core_reset();
      bit [11:0] words[$];
      ring_status_e status;
      int id;
      int early;
      longint cycle_zero;
      start_up();
      write_rows(0, 10);
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MAC, 2), instr(OP_MAC, 3, 1), instr(OP_MAC, 4),
                instr(OP_MAC, 5), instr(OP_MAC, 6), instr(OP_MAC, 7), instr(OP_MAC, 8), instr(OP_WB, 0, 0, 3'b001)};
      load_program(words);
      configure(9, 8, 0, 40);

      // mid-run, with readouts and ring traffic
      background_readout_pct = 40;
      pass_through_pct = 30;
      start_run();
      for (int i = 0; i < 150; i++) begin
        drv.step = 1;
        tick();
      end
      void'(ring_push(local_request(0, REG_SHIFT, 0)));
      idle(20);
      drv.rst_n = 0;
      for (int i = 0; i < core_reset_min() + 12; i++) begin
        drv.step = 1;
        write_full(i % 8, 20, random_256());
      end
      drv.rst_n = 1;
      tick();
      background_readout_pct = 0;
      idle(30);
      pass_through_pct = 0;
      for (int a = 0; a < 11; a++)
        expect_reg(7'(a), 0, "register after core reset");
      for (int i = 0; i < 6; i++)
        void'(ring_push(passing_frame()));
      idle(80);

      // the buffers keep their contents: run again with only the registers written
      configure(9, 8, 0, 3);
      run_program();
      expect_err(0, "run after core reset");

      // rst_n falls in cycle X: readouts from X-6 and X-5 still leave in X+1 and X+2,
      // the outputs are zero from X+3, and the writes in X to X+2 are lost
      for (int p = 0; p < PARTS; p++) begin
        write_full(p, 40, random_256());
        tick();
      end
      readout(3, 0, 0);
      tick();
      readout(4, 1, 2);
      tick();
      readout(5, 0, 0);
      tick();
      idle(3);
      drv.rst_n = 0;
      write_full(0, 40, random_256());
      if (bus.gdb_rd_valid !== 1'b1)
        bench_fail("readout of cycle X-6 lost by the reset");
      write_chop(1, 40, 0, 0, random_256());
      if (bus.gdb_rd_valid !== 1'b1)
        bench_fail("readout of cycle X-5 lost by the reset");
      write_full(2, 40, random_256());
      if (bus.gdb_rd_valid !== 1'b0 || bus.bank_wb_data !== '0)
        bench_fail("outputs not zero in cycle X+3");
      idle(core_reset_min() - 3);
      drv.rst_n = 1;
      tick();
      idle(4);
      check_rows_by_wb('{40});

      // cycle 3 after the reset is ignored: strobe, register write, readout, operand write
      core_reset(core_reset_min());
      idle(2);
      drv.step = 1;
      drv.rd_valid = 1;
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_SHIFT;
      drv.mrw_data = 8'h07;
      write_full(0, 30, random_256());
      idle(20);
      expect_err(0, "requests in cycle 3 ignored");
      expect_reg(REG_SHIFT, 0, "register write in cycle 3 ignored");
      // cycle 4 is taken
      core_reset(core_reset_min());
      idle(3);
      drv.step = 1;
      drv.rd_valid = 1;
      drv.mrw_valid = 1;
      drv.mrw_addr = REG_SHIFT;
      drv.mrw_data = 8'h07;
      write_full(1, 30, random_256());
      idle(2);
      start_run();
      idle(20);
      expect_err(7'h24, "requests in cycle 4 taken");
      expect_reg(REG_SHIFT, 8'h07, "register write in cycle 4 taken");
      clear_err();
      core_reset(core_reset_min());
      idle(3);
      write_full(1, 31, random_256());
      idle(3);
      start_run();
      idle(3);
      expect_err(0, "start four cycles after the first write");
      expect_reg(REG_CTRL, 1, "run started");
      mrw(REG_CTRL, 8'h02);
      idle(12);

      // ring access during the core reset is refused; after it, in ring cycle 0 refused,
      // in ring cycle 1 taken (also right after a refused request)
      for (int variant = 0; variant < 3; variant++) begin
        drv.rst_n = 0;
        idle(core_reset_min() + 2);
        id = ring_push(local_request(1, REG_SHIFT, 8'h06));
        ring_wait(id);
        if (model.status_of(id) != RING_REFUSED)
          bench_fail("ring write during a core reset not refused");
        wait_first_half_of_ring_cycle();
        if (variant == 2) begin
          longint before_release;
          before_release = model.rcyc;
          early = ring_push(local_request(0, REG_SHIFT, 0), before_release);
          while (!(model.rcyc == before_release + 1 && now_fs() - last_ring_rise_fs > FS_PER_NS / 5))
            tick();
        end
        // rst_n rises at this tick, in the first half of ring cycle 0
        cycle_zero = model.rcyc;
        drv.rst_n = 1;
        tick();
        if (variant == 0) begin
          id = ring_push(local_request(1, REG_SHIFT, 8'h06), cycle_zero + 1);
          ring_wait(id);
          if (model.status_of(id) != RING_DONE)
            bench_fail("ring write in ring cycle 1 after the core reset not taken");
          expect_reg(REG_SHIFT, 8'h06, "ring write in the first ring cycle after reset");
        end else if (variant == 1) begin
          id = ring_push(local_request(0, REG_SHIFT, 0), cycle_zero);
          ring_wait(id);
          if (model.status_of(id) != RING_REFUSED)
            bench_fail("ring read in ring cycle 0 after the core reset not refused");
        end else begin
          id = ring_push(local_request(0, REG_PROG_LAST, 0), cycle_zero + 1);
          ring_wait(id);
          if (model.status_of(early) != RING_REFUSED)
            bench_fail("ring read before the core reset ended not refused");
          if (model.status_of(id) != RING_DONE)
            bench_fail("ring read in ring cycle 1 after the core reset not taken");
        end
        idle(30);
      end

      // both resets, the ring released first: its write is refused while the core is in reset
      drv.rst_n = 0;
      tick();
      ring_reset_request = 5;
      while (ring_reset_request > 0 || model.ring_in_reset || model.rcyc < model.ring_rel_rcyc + 2)
        tick();
      idle(ring_cycles(4));
      id = ring_push(local_request(1, REG_SHIFT, 8'h06));
      ring_wait(id);
      if (model.status_of(id) != RING_REFUSED)
        bench_fail("ring write with the core in reset not refused");
      drv.rst_n = 1;
      idle(40);
      expect_reg(REG_SHIFT, 0, "SHIFT after both resets");
      ring_write(REG_SHIFT, 8'h06, status);
      write_rows(0, 2);
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1, 1), instr(OP_NOP), instr(OP_NOP), instr(OP_NOP),
                instr(OP_NOP), instr(OP_NOP), instr(OP_WB)};
      load_program(words);
      mrw(REG_PROG_LAST, 8'd7);
      run_program();
      expect_err(0, "run after both resets");
    endtask

    task ring_reset_and_wait(int ring_cycles, bit strobe);
      ring_reset_request = ring_cycles;
      while (ring_reset_request > 0 || model.ring_in_reset) begin
        drv.step = strobe && model.next_state() == ISSUING;
        tick();
      end
    endtask

    // Ring reset alone mid-run: the core keeps running with its configuration
    task test_ring_reset();
      bit [11:0] words[$];
      int id;
      int id2;
      longint cycle_zero;
      start_up();

      // forwarding: hops counted down, responses unchanged; a busy stop refuses
      for (int i = 0; i < 20; i++)
        void'(ring_push(passing_frame(), model.rcyc + 2 * i));
      idle(ring_cycles(42));
      id = ring_push(local_request(0, REG_ERR, 0));
      id2 = ring_push(local_request(0, REG_CTRL, 0), 0, 1);
      ring_wait(id);
      ring_wait(id2);
      if (model.status_of(id2) != RING_REFUSED)
        bench_fail("request to a busy stop not refused");

      write_rows(0, 8);
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MAC, 2), instr(OP_MAC, 3), instr(OP_MAC, 4),
                instr(OP_MAC, 5), instr(OP_MAC, 6), instr(OP_WB, 0, 0, 3'b001)};
      load_program(words);
      configure(7, 5, 0, 60);
      background_readout_pct = 30;
      start_run();
      for (int i = 0; i < 40; i++) begin
        drv.step = 1;
        tick();
      end

      // a read with the core is abandoned
      id = ring_push(local_request(0, REG_SHIFT, 0));
      while (model.status_of(id) == RING_PENDING && !model.lt_active) begin
        drv.step = 1;
        tick();
      end
      ring_reset_and_wait(4, 1);
      if (model.status_of(id) != RING_ABANDONED)
        bench_fail("ring reset did not abandon the transfer");

      // a frame in ring cycle 1 is ignored, one in ring cycle 2 taken
      cycle_zero = model.ring_rel_rcyc;
      id = ring_push(local_request(0, REG_SHIFT, 0), cycle_zero + 1);
      id2 = ring_push(local_request(0, REG_SHIFT, 0), cycle_zero + 2, 1);
      while (model.status_of(id2) == RING_PENDING) begin
        drv.step = model.next_state() == ISSUING;
        tick();
      end
      if (model.status_of(id) != RING_IGNORED)
        bench_fail("frame in ring cycle 1 after the ring reset taken");
      if (model.status_of(id2) != RING_DONE || model.ring_result[id2] != 8'h05)
        bench_fail("read in ring cycle 2 after the ring reset not answered with the configuration");
      expect_reg(REG_CTRL, 1, "run continues through a ring reset");

      // again with the stop idle; passing frames in ring cycles 1 and 2
      ring_reset_and_wait(4, 1);
      cycle_zero = model.ring_rel_rcyc;
      void'(ring_push(passing_frame(), cycle_zero + 1));
      void'(ring_push(passing_frame(), cycle_zero + 2));
      while (model.next_state() == ISSUING) begin
        drv.step = 1;
        tick();
      end
      wait_idle();
      background_readout_pct = 0;
      expect_err(0, "run through ring resets");
      expect_reg(REG_LOOP0_COUNT, 60, "configuration after ring resets");

      // the holding rows and accumulators stay through a ring reset with the core idle
      words = '{instr(OP_MUL, 0), instr(OP_MAC, 1, 1), instr(OP_MUL, 2)};
      load_program(words);
      configure(2, 6);
      run_program();
      ring_reset_and_wait(4, 0);
      idle(20);
      for (int p = 0; p < PARTS; p++) begin
        readout(p, 0, 0);
        tick();
        readout(p, 1, p % 4);
        tick();
      end
      words = '{instr(OP_WB)};
      load_program(words);
      configure(0, 6);
      run_program();
      expect_err(0, "write-back after a ring reset");
    endtask

    // ------------------------------------------------------------------
    // random traffic, shared by the reset and random runs

    bit [11:0] random_words[$];
    int random_last;
    int random_loop_start[3];
    int random_loop_count[3];
    bit ring_ctrl_busy = 0;

    function longint count_steps(bit [11:0] words[$], int last, int starts[3], int counts[3]);
      int pc;
      int counter[3];
      longint steps;
      bit jumped;
      pc = 0;
      steps = 0;
      for (int i = 0; i < 3; i++)
        counter[i] = counts[i];
      while (steps < 5000) begin
        steps++;
        jumped = 0;
        for (int i = 0; i < 3; i++)
          if (!jumped && words[pc][9+i]) begin
            if (counter[i] != 0) begin
              counter[i]--;
              pc = starts[i];
              jumped = 1;
            end else
              counter[i] = counts[i];
          end
        if (!jumped) begin
          if (pc == last)
            return steps;
          pc = (pc + 1) % 32;
        end
      end
      return steps;
    endfunction

    task random_program();
      longint steps;
      do begin
        random_words.delete();
        random_last = $urandom_range(31, 2);
        for (int i = 0; i < 32; i++) begin
          int kind;
          bit [2:0] ends;
          kind = $urandom_range(99);
          ends = 0;
          if ($urandom_range(99) < 12)
            ends = 3'($urandom);
          random_words.push_back(instr(kind < 40 ? OP_MAC : kind < 60 ? OP_MUL : kind < 82 ? OP_WB : OP_NOP,
                                       6'($urandom_range(15)), 1'($urandom_range(99) < 20), ends));
        end
        for (int i = 0; i < 3; i++) begin
          random_loop_start[i] = $urandom_range(random_last);
          random_loop_count[i] = $urandom_range(99) < 10 ? $urandom_range(40) : $urandom_range(3);
        end
        steps = count_steps(random_words, random_last, random_loop_start, random_loop_count);
      end while (steps > 400);
    endtask

    task random_setup();
      random_program();
      load_program(random_words);
      configure(random_last, $urandom_range(12, 4), random_loop_start[0], random_loop_count[0],
                random_loop_start[1], random_loop_count[1], random_loop_start[2], random_loop_count[2]);
    endtask

    // Requests of one cycle, chosen from the run state. While a ring write of CTRL is
    // under way nothing that depends on the run state is sent, because the cycle in
    // which the core takes that write is not known.
    task random_cycle(int strobe_pct);
      run_state_e next;
      next = model.next_state();
      if (!ring_ctrl_busy) begin
        if (next == ISSUING) begin
          if ($urandom_range(99) < strobe_pct)
            drv.step = 1;
        end else if ($urandom_range(999) < 3) begin
          drv.step = 1;
        end
      end
      if ($urandom_range(99) < 25)
        readout($urandom_range(7), 1'($urandom), $urandom_range(3));
      if ($urandom_range(999) < 8 && !ring_ctrl_busy) begin
        drv.wr_valid = 1;
        drv.wr_chop = 1'($urandom);
        drv.wr_part = 3'($urandom);
        drv.wr_row = 6'($urandom_range(15));
      end
      if ($urandom_range(999) < 6) begin
        drv.mrw_valid = 1;
        drv.mrw_addr = REG_ERR;
        drv.mrw_data = 8'($urandom);
      end else if ($urandom_range(999) < 3 && next != IDLE && !ring_ctrl_busy) begin
        drv.mrw_valid = 1;
        drv.mrw_addr = 7'($urandom_range(11, 2));
      end else if ($urandom_range(999) < 2 && next == ISSUING && !ring_ctrl_busy) begin
        drv.mrw_valid = 1;
        drv.mrw_addr = REG_CTRL;
        drv.mrw_data = 8'h02;
      end
      tick();
    endtask

    function bit program_known();
      for (int i = 0; i < 32; i++)
        if (!model.ibuf_known[i])
          return 0;
      return 1;
    endfunction

    // a program, its operand rows, a start and the run with random gaps, aborts and errors
    task random_episode(int strobe_pct);
      int row_writes;
      bit [7:0] data;
      ring_status_e status;
      if (model.next_state() != IDLE)
        wait_idle();
      random_setup();
      row_writes = $urandom_range(12, 2);
      for (int i = 0; i < row_writes; i++) begin
        if ($urandom_range(1))
          write_full($urandom_range(7), $urandom_range(15), random_256());
        else
          write_chop($urandom_range(7), $urandom_range(15), 1'($urandom), 1'($urandom), random_256());
        if ($urandom_range(99) < 70)
          tick();
      end
      idle($urandom_range(5));
      while (!program_known())
        random_setup();
      if ($urandom_range(99) < 15) begin
        ring_ctrl_busy = 1;
        idle(6);
        ring_write(REG_CTRL, 8'h01, status);
        ring_ctrl_busy = 0;
      end else begin
        start_run();
      end
      for (int i = 0; i < 700 && model.next_state() != IDLE; i++) begin
        if (model.next_state() == ISSUING && $urandom_range(999) < 4) begin
          // strobes stop; the ring ends the run
          ring_ctrl_busy = 1;
          idle(3);
          if (model.state == ISSUING && model.next_state() == ISSUING && model.t_draining < model.cyc)
            ring_write(REG_CTRL, 8'h02, status);
          idle(10);
          ring_ctrl_busy = 0;
        end
        random_cycle(strobe_pct);
      end
      if (model.next_state() == ISSUING)
        mrw(REG_CTRL, 8'h02);
      while (model.next_state() != IDLE || model.state != IDLE)
        random_cycle(strobe_pct);
      if ($urandom_range(99) < 50) begin
        ring_read(REG_ERR, data, status);
        ring_write(REG_ERR, 8'($urandom), status);
      end
      if ($urandom_range(99) < 30)
        ring_read(7'($urandom_range(15)), data, status);
    endtask

    // background ring reads
    task ring_reader();
      while (ring_reader_on) begin
        if (ring_queue.size() == 0 && !model.lt_active && $urandom_range(99) < 20)
          void'(ring_push(local_request(0, 7'($urandom_range(15)), 0)));
        @(negedge bus.ring_clk);
      end
    endtask

    task finish_resets();
      while (core_reset_pending || core_reset_active || ring_reset_request > 0 || model.ring_in_reset)
        tick();
    endtask

    // Both resets at their minimum lengths, alone and together, at random points of random traffic
    task test_reset_min();
      start_up();
      write_rows(0, 16);
      pass_through_pct = 10;
      ring_reader_on = 1;
      fork
        ring_reader();
      join_none
      for (int round = 0; round < 5; round++) begin
        int kind;
        int delay;
        int gap;
        // core alone, ring alone, core first, ring first, both in one cycle
        kind = round;
        delay = $urandom_range(100, 3);
        gap = kind == 4 ? 0 : $urandom_range(4, 1);
        reset_thread_done = 0;
        fork
          begin
            random_episode(85);
            // keep the clock cycles going until the reset has been requested
            while (!reset_thread_done)
              tick();
          end
          begin
            repeat (delay) @(negedge bus.ring_clk);
            if (kind == 0) begin
              core_reset_pending = 1;
            end else if (kind == 1) begin
              ring_reset_request = 4;
            end else if (kind != 3) begin
              core_reset_pending = 1;
              repeat (gap) @(negedge bus.ring_clk);
              ring_reset_request = 4;
            end else begin
              ring_reset_request = 4;
              repeat (gap) @(negedge bus.ring_clk);
              core_reset_pending = 1;
            end
            reset_thread_done = 1;
          end
        join
        finish_resets();
        ring_ctrl_busy = 0;
        idle(30);
        if (model.next_state() != IDLE) begin
          mrw(REG_CTRL, 8'h02);
          wait_idle();
        end
        // everything works afterwards
        write_rows(0, 16);
        random_setup();
        run_program();
        expect_reg(REG_CTRL, 0, "run after resets");
      end
      ring_reader_on = 0;
      pass_through_pct = 0;
      idle(200);
    endtask

    // A core reset in each clk cycle of a ring transfer, in three sweeps: reads, writes, and
    // both in turn with a passing frame in ring cycle r+8, where the response leaves when no
    // reset comes. Before the stop has passed the request to the core (15 ns) every fourth
    // cycle is enough, and so is every third or fourth once the acknowledge has been seen
    // (37.5 ns, so the fine steps go on to 45 ns). A sweep ends once the response leaves
    // before the reset.
    task test_ring_xfer_reset();
      int id;
      int next_id;
      int refused;
      int whole;
      int over;
      int passed_on;
      int acknowledged;
      int last_offset;
      bit [7:0] data;
      start_up();
      refused = 0;
      whole = 0;
      passed_on = cycles_for(15 * FS_PER_NS);
      acknowledged = cycles_for(45 * FS_PER_NS);
      last_offset = ring_cycles(13);
      for (int pass = 0; pass < 3; pass++) begin
        over = 0;
        for (int offset = 0; over < 3 && offset < last_offset;
             offset += offset < passed_on ? 4 : pass == 2 ? 3 : offset < acknowledged || pass == 0 ? 1 : 4) begin
          longint request_cycle;
          longint request_ring;
          bit write;
          bit [6:0] addr;
          write = pass == 1 || (pass == 2 && offset % 2 == 1);
          addr = write ? REG_LOOP1_COUNT : REG_LOOP0_COUNT;
          mrw(REG_LOOP0_COUNT, 8'ha5);
          request_ring = model.rcyc + 1;
          id = ring_push(local_request(write, addr, 8'h3c), request_ring);
          if (pass == 2)
            void'(ring_push(passing_frame(), request_ring + 6));
          while (ring_queue.size() > (pass == 2 ? 1 : 0))
            tick();
          request_cycle = model.cyc;
          tick_until(request_cycle + offset);
          if (model.status_of(id) != RING_PENDING)
            over++;
          core_reset(core_reset_min());
          ring_wait(id);
          if (model.verbose > 0)
            $display("offset %0d pass %0d: %s in ring cycle %0d, request in %0d at clk %0d", offset, pass,
                     model.status_of(id).name(), model.ring_done_rcyc[id], request_ring, request_cycle);
          if (model.status_of(id) == RING_REFUSED) begin
            refused++;
          end else if (model.status_of(id) == RING_DONE) begin
            whole++;
            data = model.ring_result[id];
            if (!write && data != 8'ha5)
              bench_fail($sformatf("read torn by a core reset at offset %0d: %02h", offset, data));
          end else begin
            bench_fail($sformatf("transfer with a core reset at offset %0d ended %s", offset,
                                 model.status_of(id).name()));
          end

          // the next request right behind the response meets no stale acknowledge
          if (pass == 2) begin
            next_id = ring_push(local_request(0, REG_LOOP0_COUNT, 0));
            ring_wait(next_id);
          end

          while (!model.core_ok_for_ring())
            tick();
          idle(3);
          // a write never lands after the core reset
          if (write)
            expect_reg(REG_LOOP1_COUNT, 8'h00, "ring write across a core reset");
        end
        if (over < 3)
          bench_fail("the sweep did not reach the end of the transfer");
      end
      $display("core reset during ring transfers: %0d ended with the word, %0d refused", whole, refused);
      if (refused == 0 || whole == 0)
        bench_fail("the sweep did not reach both outcomes");
    endtask

    // Write-back gaps, the abort of a run whose strobes stopped, loop counts 0, 1 and 255
    task test_dr_cases();
      bit [11:0] words[$];
      ring_status_e status;
      longint c0;
      start_up();
      write_rows(0, 8);
      background_readout_pct = 20;

      // close flag: a WB 6 steps after is right, 5 after is early and sends the old row
      for (int gap = 6; gap >= 5; gap--) begin
        words = '{instr(OP_MUL, 0), instr(OP_MAC, 1, 1)};
        repeat (gap - 1) words.push_back(instr(OP_MAC, 2));
        words.push_back(instr(OP_WB));
        words.push_back(instr(OP_MUL, 3, 1));
        repeat (6) words.push_back(instr(OP_NOP));
        words.push_back(instr(OP_WB));
        load_program(words);
        configure(words.size() - 1, 8);
        run_program();
        expect_err(gap == 6 ? 7'h00 : 7'h10, $sformatf("WB %0d steps after a close flag", gap));
        clear_err();
      end

      // closing MUL: 5 steps after is right, 4 after is early
      for (int gap = 5; gap >= 4; gap--) begin
        words = '{instr(OP_MUL, 0), instr(OP_MAC, 1), instr(OP_MUL, 2)};
        repeat (gap - 1) words.push_back(instr(OP_MAC, 3));
        words.push_back(instr(OP_WB));
        words.push_back(instr(OP_MUL, 4));
        repeat (5) words.push_back(instr(OP_MAC, 5));
        words.push_back(instr(OP_WB));
        load_program(words);
        configure(words.size() - 1, 8);
        run_program();
        expect_err(gap == 5 ? 7'h00 : 7'h10, $sformatf("WB %0d steps after a closing MUL", gap));
        clear_err();
      end

      // the same gaps counted in cycles, with strobes spread out
      words = '{instr(OP_MUL, 6, 1), instr(OP_WB), instr(OP_MAC, 5), instr(OP_MUL, 7), instr(OP_WB)};
      load_program(words);
      configure(4, 8);
      start_run();
      c0 = model.cyc;
      drv.step = 1;
      tick();
      tick_until(c0 + 6);
      drv.step = 1;
      tick();
      drv.step = 1;
      tick();
      drv.step = 1;
      tick();
      tick_until(c0 + 13);
      drv.step = 1;
      tick();
      wait_idle();
      expect_err(0, "WB gaps in cycles");
      start_run();
      c0 = model.cyc;
      drv.step = 1;
      tick();
      tick_until(c0 + 5);
      drv.step = 1;
      tick();
      strobe_all();
      wait_idle();
      expect_err(7'h10, "WB five cycles after a close flag");
      clear_err();

      // 32 steps, 31 strobes: the run stays, writes are dropped, a ring abort ends it
      words.delete();
      for (int i = 0; i < 32; i++)
        words.push_back(instr(i % 8 == 0 ? OP_MUL : i % 8 == 7 ? OP_WB : OP_MAC, 6'(i % 8)));
      load_program(words);
      configure(31, 8);
      start_run();
      repeat (31) begin
        drv.step = 1;
        tick();
      end
      idle(20);
      expect_reg(REG_CTRL, 1, "run with a strobe missing");
      write_full(0, 0, random_256());
      idle(2);
      expect_err(7'h01, "write dropped during the stuck run");
      ring_write(REG_CTRL, 8'h02, status);
      idle(12);
      expect_reg(REG_CTRL, 0, "run after the ring abort");
      clear_err();
      run_program();
      expect_err(0, "run after the abort");

      // loop counts zero, one and the maximum in one program
      foreach (words[i])
        words[i] = instr(OP_MAC, 6'(i % 8));
      words[0] = instr(OP_MUL, 0);
      words[3] = instr(OP_MAC, 3, 0, 3'b001);
      words[5] = instr(OP_MAC, 5, 1, 3'b010);
      words[11] = instr(OP_WB, 0, 0, 3'b100);
      load_program(words);
      configure(11, 8, 3, 255, 1, 1, 0, 0);
      run_program();
      expect_err(0, "loop counts 0, 1 and 255");
      background_readout_pct = 0;
    endtask

    // Constrained-random mix against the model
    task test_random();
      start_up();
      write_rows(0, 16);
      pass_through_pct = 8;
      ring_reader_on = 1;
      fork
        ring_reader();
      join_none
      for (int episode = 0; episode < 14; episode++) begin
        if (episode % 5 == 4) begin
          if ($urandom_range(1))
            core_reset_pending = 1;
          else
            ring_reset_request = $urandom_range(6, 4);
          finish_resets();
          idle(30);
          write_rows(0, 16);
        end
        random_episode($urandom_range(100, 60));
      end
      ring_reader_on = 0;
      wait_idle();
      pass_through_pct = 0;
      idle(200);
    endtask


    function new(virtual pim_channel_tb_bus bus_handle);
      bus = bus_handle;
      model = new();
      drv = '0;
    endfunction

    task run(string name);
      test_name = name;
      fork
        ring_thread();
      join_none
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "opwrite": test_opwrite();
        "readout": test_readout();
        "loops": test_loops();
        "errors": test_errors();
        "core_reset": test_core_reset();
        "ring_reset": test_ring_reset();
        "reset_min": test_reset_min();
        "ring_xfer_reset": test_ring_xfer_reset();
        "dr_cases": test_dr_cases();
        "random": test_random();
        default: bench_fail($sformatf("no test named %s", name));
      endcase
      idle(20);
    endtask

    function void finish_run();
      $display("%s: %0d clk cycles, %0d bytes compared, %0d model and %0d test errors", test_name, model.cyc,
               model.checked_bytes, model.errors, bench_errors);
      if (model.errors == 0 && bench_errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("%s failed", test_name);
      end
      $finish;
    endfunction

  endclass

  pim_bench bench;

  initial begin
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    void'($urandom(seed));
    ring_start_fs = (2 * longint'($urandom_range(2000, 100)) + 1) * 1000 + 251;
    bench = new(ports);
    bench.clk_period_fs = longint'(period_ns * 1.0e6);
    bench.ring_start_fs = ring_start_fs;
    clocks_on = 1'b1;
    if ($value$plusargs("verbose=%d", bench.model.verbose))
      $display("model verbosity %0d", bench.model.verbose);
  end

  // each edge at the time that its number gives, so that no rounding accumulates
  initial begin
    longint at_fs;
    wait (clocks_on);
    at_fs = 0;
    for (longint e = 1; ; e++) begin
      #(real'(bench.clk_edge_fs(e) - at_fs) * 1.0e-6);
      at_fs = bench.clk_edge_fs(e);
      bench.clk_edges = e;
      ports.clk = 1'(e % 2);
    end
  end

  initial begin
    longint at_fs;
    wait (clocks_on);
    at_fs = 0;
    for (longint e = 1; ; e++) begin
      #(real'(bench.ring_edge_fs(e) - at_fs) * 1.0e-6);
      at_fs = bench.ring_edge_fs(e);
      ports.ring_clk = 1'(e % 2);
    end
  end

  always @(posedge ports.ring_clk) begin
    bench.last_ring_rise_fs = bench.ring_edge_fs(2 * bench.model.rcyc + 1);
    bench.model.ring_edge();
  end

  initial begin
    #1.0;
    bench.run(run_name);
    bench.finish_run();
  end

  initial begin
    #1.0;
    #(watchdog_ns * 1.0);
    bench.bench_fail("watchdog");
    bench.finish_run();
  end

endmodule
