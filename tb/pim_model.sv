// Reference model of pim_channel: the core domain cycle by cycle, the register ring by transaction
package pim_model_pkg;

  localparam int PARTS = 8;
  localparam int LANES = 32;
  localparam int ROWS = 64;
  localparam int HIST = 1024;
  localparam int SLOTS = 16;
  localparam longint NEVER = -1000000;

  // register map
  localparam bit [6:0] REG_CTRL = 7'h00;
  localparam bit [6:0] REG_ERR = 7'h01;
  localparam bit [6:0] REG_PROG_LAST = 7'h02;
  localparam bit [6:0] REG_SHIFT = 7'h03;
  localparam bit [6:0] REG_LOOP0_START = 7'h04;
  localparam bit [6:0] REG_LOOP0_COUNT = 7'h05;
  localparam bit [6:0] REG_LOOP1_START = 7'h06;
  localparam bit [6:0] REG_LOOP1_COUNT = 7'h07;
  localparam bit [6:0] REG_LOOP2_START = 7'h08;
  localparam bit [6:0] REG_LOOP2_COUNT = 7'h09;
  localparam bit [6:0] REG_INSTR_PTR = 7'h0A;
  localparam bit [6:0] REG_INSTR_BYTE = 7'h0B;

  // ERR bits
  localparam int ERR_OPW_DROP = 0;
  localparam int ERR_PROG_DROP = 1;
  localparam int ERR_STEP_IDLE = 2;
  localparam int ERR_STEP_LATE = 3;
  localparam int ERR_WB_EARLY = 4;
  localparam int ERR_START_EARLY = 5;
  localparam int ERR_WR_BUSY = 6;

  localparam bit [1:0] OP_NOP = 2'd0;
  localparam bit [1:0] OP_MAC = 2'd1;
  localparam bit [1:0] OP_MUL = 2'd2;
  localparam bit [1:0] OP_WB = 2'd3;

  typedef enum int {IDLE = 0, ISSUING = 1, DRAINING = 2} run_state_e;

  typedef enum int {
    RING_PENDING,
    RING_DONE,
    RING_REFUSED,
    RING_ABANDONED,
    RING_IGNORED,
    RING_FAILED
  } ring_status_e;

  // inputs of one clk cycle
  typedef struct packed {
    bit rst_n;
    bit mrw_valid;
    bit [6:0] mrw_addr;
    bit [7:0] mrw_data;
    bit step;
    bit rd_valid;
    bit [2:0] rd_part;
    bit rd_acc;
    bit [1:0] rd_slice;
    bit wr_valid;
    bit [255:0] wr_data;
    bit [2:0] wr_part;
    bit [5:0] wr_row;
    bit wr_chop;
    bit wr_bus_half;
    bit wr_row_half;
    bit [2047:0] bank_rd;
  } core_in_t;

  typedef struct packed {
    bit valid;
    bit resp;
    bit [3:0] hop;
    bit write;
    bit refused;
    bit [6:0] addr;
    bit [7:0] data;
  } ring_frame_t;

  function automatic bit [11:0] instr(bit [1:0] op, bit [5:0] row = 6'd0, bit close = 1'b0,
                                      bit [2:0] ends = 3'd0);
    return {ends, row, close, op};
  endfunction

  function automatic bit is_program_reg(bit [6:0] addr);
    return addr >= REG_PROG_LAST && addr <= REG_INSTR_BYTE;
  endfunction

  function automatic bit [7:0] requantize(int acc, bit [4:0] shift);
    longint value;
    longint result;
    value = acc;
    result = value >>> shift;
    if (shift != 0)
      result += (value >>> (shift - 1)) & 1;
    if (result > 127)
      result = 127;
    if (result < -128)
      result = -128;
    return result[7:0];
  endfunction

  class pim_model;

    // loop bounds held in variables, so that simulators keep the loops rolled
    int part_count;
    int lane_count;
    int row_count;
    int entry_count;

    int errors;
    int ambiguities;
    int checked_bytes;
    int verbose;

    // core time and reset
    longint cyc;
    bit core_in_reset;
    longint fall_cyc;
    longint release_cyc;

    // registers
    bit [4:0] prog_last;
    bit [4:0] shift_amount;
    bit [4:0] instr_ptr;
    bit [4:0] loop_start[3];
    bit [7:0] loop_count[3];
    int byte_count;
    bit [7:0] packer[3];
    bit [6:0] err;
    bit [6:0] err_x;

    bit [11:0] ibuf[32];
    bit ibuf_known[32];

    // sequencer
    run_state_e state;
    longint t_issuing;
    longint t_draining;
    longint t_idle;
    longint state_unsure_until;
    longint ctrl_x_until;
    bit [4:0] pc;
    bit [7:0] loop_counter[3];
    longint last_wr_accept;
    longint last_full_accept;
    bit sum_open;
    longint wb_ready;
    longint issued;

    // partitions
    bit [7:0] opbuf[PARTS][ROWS][LANES];
    bit op_known[PARTS][ROWS][LANES];
    int acc[PARTS][LANES];
    bit acc_known[PARTS][LANES];
    bit [7:0] hold[PARTS][LANES];
    bit hold_known[PARTS][LANES];

    // outputs predicted for cycle cyc
    bit [7:0] wb_out[PARTS][LANES];
    bit wb_known[PARTS][LANES];
    bit rd_valid;
    bit [7:0] rd_bytes[32];
    bit rd_known[32];

    // scheduled partition work, slot = cycle % SLOTS, done in step() of that cycle
    bit ev_wb[SLOTS];
    bit ev_ro[SLOTS];
    bit [2:0] ev_ro_part[SLOTS];
    bit ev_ro_acc[SLOTS];
    bit [1:0] ev_ro_slice[SLOTS];
    bit ev_col[SLOTS];
    bit [1:0] ev_col_op[SLOTS];
    bit [5:0] ev_col_row[SLOTS];
    bit ev_col_close[SLOTS];
    bit ev_col_close_prev[SLOTS];
    bit ev_upd[SLOTS];
    bit ev_upd_mul[SLOTS];
    int ev_prod[SLOTS][PARTS][LANES];
    bit ev_prod_known[SLOTS][PARTS][LANES];
    bit ev_load[SLOTS];
    bit ev_out[SLOTS];
    string ev_out_what[SLOTS];
    string rd_what;
    bit [7:0] ev_out_bytes[SLOTS][32];
    bit ev_out_known[SLOTS][32];

    // accepted writes of the last cycles, for reset windows
    longint recent_wr_cyc[SLOTS];
    bit [2:0] recent_wr_part[SLOTS];
    bit [5:0] recent_wr_row[SLOTS];
    longint recent_instr_cyc;

    // register history for ring reads, slot = cycle % HIST
    bit [7:0] snap_value[HIST][16];
    bit [7:0] snap_x[HIST][16];
    run_state_e snap_state[HIST];
    bit snap_unsure[HIST];
    bit snap_reset[HIST];
    int snap_mrw_addr[HIST];
    bit [6:0] snap_err_set[HIST];
    bit snap_wr_accept[HIST];
    longint snap_cyc[HIST];

    // throughput of partition 0
    bit figure_on;
    longint figure_steps;
    longint figure_first;
    longint figure_last;

    // ring stop
    longint rcyc;
    bit rst_n_now;
    int core_seen_high;
    bit ring_rst_now;
    bit ring_in_reset;
    longint ring_rel_rcyc;
    longint ring_fall_rcyc;
    ring_frame_t in_frame[4];
    bit in_taken[4];
    int in_id[4];
    longint in_clk[4];
    bit fx_valid[SLOTS];
    ring_frame_t fx_frame[SLOTS];
    bit fx_local[SLOTS];
    int fx_id[SLOTS];
    bit lt_active;
    int lt_id;
    longint lt_r;
    longint lt_deadline;
    longint lt_refused_by;
    bit lt_write;
    bit [6:0] lt_addr;
    bit [7:0] lt_data;
    longint lt_clk0;
    bit lt_core_reset;
    longint lt_fall_clk;
    ring_status_e ring_status[int];
    bit [7:0] ring_result[int];
    longint ring_done_rcyc[int];

    function new();
      part_count = PARTS;
      lane_count = LANES;
      row_count = ROWS;
      entry_count = 32;
      errors = 0;
      ambiguities = 0;
      checked_bytes = 0;
      verbose = 0;
      cyc = 0;
      core_in_reset = 1;
      fall_cyc = 0;
      release_cyc = NEVER;
      rst_n_now = 0;
      core_seen_high = 0;
      ring_rst_now = 0;
      ring_in_reset = 1;
      ring_rel_rcyc = NEVER;
      ring_fall_rcyc = 0;
      rcyc = 0;
      lt_active = 0;
      lt_id = -1;
      figure_on = 0;
      figure_steps = 0;
      figure_first = -1;
      figure_last = -1;
      recent_instr_cyc = NEVER;
      for (int s = 0; s < SLOTS; s++) begin
        recent_wr_cyc[s] = NEVER;
        fx_valid[s] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        in_taken[s] = 0;
        in_frame[s] = '0;
        in_id[s] = -1;
      end
      for (int i = 0; i < entry_count; i++) begin
        ibuf[i] = '0;
        ibuf_known[i] = 0;
      end
      for (int p = 0; p < part_count; p++)
        for (int r = 0; r < row_count; r++)
          for (int l = 0; l < lane_count; l++) begin
            opbuf[p][r][l] = '0;
            op_known[p][r][l] = 0;
          end
      for (int h = 0; h < HIST; h++) begin
        snap_cyc[h] = NEVER;
        snap_reset[h] = 1;
      end
      reset_core_state();
    endfunction

    function void fail(string msg);
      errors++;
      if (errors <= 40)
        $display("MISMATCH core %0d ring %0d: %s", cyc, rcyc, msg);
    endfunction

    function void ambiguous(string msg);
      ambiguities++;
      errors++;
      if (ambiguities <= 20)
        $display("BENCH AMBIGUITY core %0d ring %0d: %s", cyc, rcyc, msg);
    endfunction

    function void reset_core_state();
      prog_last = 0;
      shift_amount = 0;
      instr_ptr = 0;
      for (int i = 0; i < 3; i++) begin
        loop_start[i] = 0;
        loop_count[i] = 0;
        loop_counter[i] = 0;
        packer[i] = 0;
      end
      byte_count = 0;
      err = 0;
      err_x = 0;
      state = IDLE;
      t_issuing = NEVER;
      t_draining = NEVER;
      t_idle = NEVER;
      state_unsure_until = NEVER;
      ctrl_x_until = NEVER;
      pc = 0;
      last_wr_accept = NEVER;
      last_full_accept = NEVER;
      sum_open = 0;
      wb_ready = NEVER;
      for (int p = 0; p < part_count; p++)
        for (int l = 0; l < lane_count; l++) begin
          acc[p][l] = 0;
          acc_known[p][l] = 1;
          hold[p][l] = 0;
          hold_known[p][l] = 1;
          wb_out[p][l] = 0;
          wb_known[p][l] = 1;
        end
      rd_valid = 0;
      for (int b = 0; b < lane_count; b++) begin
        rd_bytes[b] = 0;
        rd_known[b] = 1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        ev_wb[s] = 0;
        ev_ro[s] = 0;
        ev_col[s] = 0;
        ev_upd[s] = 0;
        ev_load[s] = 0;
        ev_out[s] = 0;
      end
    endfunction

    // --------------------------------------------------------------
    // core domain

    function run_state_e state_at_next();
      run_state_e next;
      next = state;
      if (t_issuing == cyc + 1)
        next = ISSUING;
      if (t_draining == cyc + 1)
        next = DRAINING;
      if (t_idle == cyc + 1)
        next = IDLE;
      return next;
    endfunction

    // the state that requests on the port in this cycle are judged with
    function run_state_e next_state();
      return state_at_next();
    endfunction

    function bit accepting();
      return !core_in_reset && cyc >= release_cyc + 4;
    endfunction

    // outputs are judged once the reset at time zero has acted
    function bit core_judged();
      return cyc > 5;
    endfunction

    function bit [7:0] reg_value(bit [6:0] addr);
      case (addr)
        REG_CTRL: return {7'd0, state != IDLE};
        REG_ERR: return {1'b0, err};
        REG_PROG_LAST: return {3'd0, prog_last};
        REG_SHIFT: return {3'd0, shift_amount};
        REG_LOOP0_START: return {3'd0, loop_start[0]};
        REG_LOOP0_COUNT: return loop_count[0];
        REG_LOOP1_START: return {3'd0, loop_start[1]};
        REG_LOOP1_COUNT: return loop_count[1];
        REG_LOOP2_START: return {3'd0, loop_start[2]};
        REG_LOOP2_COUNT: return loop_count[2];
        REG_INSTR_PTR: return {3'd0, instr_ptr};
        default: return 8'd0;
      endcase
    endfunction

    function void mark_row_unknown(int part, int row);
      for (int l = 0; l < lane_count; l++)
        op_known[part][row][l] = 0;
    endfunction

    function void mark_program_unknown();
      for (int i = 0; i < entry_count; i++)
        ibuf_known[i] = 0;
    endfunction

    function void take_snapshot(bit [6:0] err_set, int mrw_addr, bit wr_accept);
      int h;
      h = int'(cyc % HIST);
      snap_cyc[h] = cyc;
      snap_state[h] = state;
      snap_unsure[h] = cyc <= state_unsure_until;
      snap_reset[h] = core_in_reset;
      snap_mrw_addr[h] = mrw_addr;
      snap_err_set[h] = err_set;
      snap_wr_accept[h] = wr_accept;
      for (int a = 0; a < 16; a++) begin
        snap_value[h][a] = reg_value(a[6:0]);
        snap_x[h][a] = 0;
      end
      snap_x[h][REG_ERR] = {1'b0, err_x};
      if (cyc <= ctrl_x_until)
        snap_x[h][REG_CTRL] = 8'h01;
    endfunction

    function void write_operand(core_in_t in);
      int p;
      int r;
      p = in.wr_part;
      r = in.wr_row;
      if (!in.wr_chop) begin
        for (int l = 0; l < lane_count; l++) begin
          opbuf[p][r][l] = in.wr_data[8*l+:8];
          op_known[p][r][l] = 1;
        end
      end else begin
        for (int l = 0; l < lane_count / 2; l++) begin
          opbuf[p][r][16*in.wr_row_half+l] = in.wr_data[128*in.wr_bus_half+8*l+:8];
          op_known[p][r][16*in.wr_row_half+l] = 1;
        end
      end
    endfunction

    function void load_holding_rows();
      for (int p = 0; p < part_count; p++)
        for (int l = 0; l < lane_count; l++) begin
          hold[p][l] = requantize(acc[p][l], shift_amount);
          hold_known[p][l] = acc_known[p][l];
        end
    endfunction

    // Issue the instruction at pc for the strobe of cycle t, and find the next pc
    function void issue(longint t, ref bit [6:0] err_set);
      bit [11:0] word;
      bit [1:0] op;
      bit close;
      bit [5:0] row;
      bit [2:0] ends;
      bit jumped;
      int s;
      if (!ibuf_known[pc])
        ambiguous($sformatf("instruction %0d issued but not known", pc));
      word = ibuf[pc];
      op = word[1:0];
      close = word[2];
      row = word[8:3];
      ends = word[11:9];
      issued++;
      if (verbose > 1)
        $display("model %0d: issue pc %0d op %0d row %0d close %0d ends %b", t, pc, op, row, close, ends);

      if (op != OP_NOP && figure_on) begin
        if (figure_first < 0)
          figure_first = t + 5;
        figure_last = t + 5;
        figure_steps++;
      end

      if (op == OP_WB) begin
        s = int'((t + 4) % SLOTS);
        ev_wb[s] = 1;
        if (t < wb_ready)
          err_set[ERR_WB_EARLY] = 1;
      end else if (op == OP_MAC || op == OP_MUL) begin
        s = int'((t + 5) % SLOTS);
        ev_col[s] = 1;
        ev_col_op[s] = op;
        ev_col_row[s] = row;
        ev_col_close[s] = close;
        ev_col_close_prev[s] = op == OP_MUL && sum_open;
        if (op == OP_MUL && sum_open)
          wb_ready = t + 5;
        sum_open = 1;
        if (close) begin
          sum_open = 0;
          wb_ready = t + 6;
        end
      end

      jumped = 0;
      for (int i = 0; i < 3; i++) begin
        if (!jumped && ends[i]) begin
          if (loop_counter[i] != 0) begin
            loop_counter[i]--;
            pc = loop_start[i];
            jumped = 1;
          end else begin
            loop_counter[i] = loop_count[i];
          end
        end
      end
      if (!jumped) begin
        if (pc == prog_last) begin
          t_draining = t + 2;
          t_idle = t + 10;
        end else begin
          pc = pc + 5'd1;
        end
      end
    endfunction

    function void register_write(bit [6:0] addr, bit [7:0] data, run_state_e judged,
                                 ref bit [6:0] err_set, ref bit [6:0] err_clear, input longint t);
      bit [31:0] word;
      if (addr == REG_CTRL) begin
        if (data[1]) begin
          if (judged == ISSUING) begin
            t_draining = t + 2;
            t_idle = t + 10;
          end
        end else if (data[0]) begin
          if (judged == IDLE) begin
            if (last_wr_accept >= t - 3) begin
              err_set[ERR_START_EARLY] = 1;
            end else begin
              t_issuing = t + 2;
              pc = 0;
              for (int i = 0; i < 3; i++)
                loop_counter[i] = loop_count[i];
            end
          end
        end
      end else if (addr == REG_ERR) begin
        err_clear |= data[6:0];
      end else if (is_program_reg(addr)) begin
        if (judged != IDLE) begin
          err_set[ERR_PROG_DROP] = 1;
        end else begin
          case (addr)
            REG_PROG_LAST: prog_last = data[4:0];
            REG_SHIFT: shift_amount = data[4:0];
            REG_LOOP0_START: loop_start[0] = data[4:0];
            REG_LOOP0_COUNT: loop_count[0] = data;
            REG_LOOP1_START: loop_start[1] = data[4:0];
            REG_LOOP1_COUNT: loop_count[1] = data;
            REG_LOOP2_START: loop_start[2] = data[4:0];
            REG_LOOP2_COUNT: loop_count[2] = data;
            REG_INSTR_PTR: begin
              instr_ptr = data[4:0];
              byte_count = 0;
            end
            REG_INSTR_BYTE: begin
              recent_instr_cyc = t;
              if (byte_count < 3) begin
                packer[byte_count] = data;
                byte_count++;
              end else begin
                word = {data, packer[2], packer[1], packer[0]};
                ibuf[instr_ptr] = word[11:0];
                ibuf_known[instr_ptr] = 1;
                instr_ptr = instr_ptr + 5'd1;
                byte_count = 0;
              end
            end
            default: ;
          endcase
        end
      end
    endfunction

    // One clk cycle: the inputs on the ports in cycle cyc; afterwards the model describes cycle cyc+1
    function void step(core_in_t in);
      longint t;
      int s;
      run_state_e judged;
      bit [6:0] err_set;
      bit [6:0] err_clear;
      int mrw_addr;
      bit wr_accept;
      t = cyc;
      s = int'(t % SLOTS);
      err_set = 0;
      err_clear = 0;
      mrw_addr = -1;
      wr_accept = 0;
      rst_n_now = in.rst_n;

      // core reset: the registers take their reset values at the edge that ends cycle
      // fall+2; until then the pipeline runs on and only the new requests are lost
      if (!in.rst_n) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          fall_cyc = t;
          core_seen_high = 0;
          if (lt_active && !lt_core_reset) begin
            lt_core_reset = 1;
            lt_fall_clk = t;
          end
          for (int i = 0; i < SLOTS; i++)
            if (recent_wr_cyc[i] >= t - 8)
              mark_row_unknown(recent_wr_part[i], recent_wr_row[i]);
          if (recent_instr_cyc >= t - 8)
            mark_program_unknown();
        end
        if (t >= fall_cyc + 2) begin
          reset_core_state();
          cyc = t + 1;
          take_snapshot(0, -1, 0);
          return;
        end
      end
      if (core_in_reset && in.rst_n) begin
        core_in_reset = 0;
        release_cyc = t;
      end

      // partition pipeline
      if (ev_wb[s]) begin
        for (int p = 0; p < part_count; p++)
          for (int l = 0; l < lane_count; l++) begin
            wb_out[p][l] = hold[p][l];
            wb_known[p][l] = hold_known[p][l];
          end
        ev_wb[s] = 0;
      end

      if (ev_ro[s]) begin
        int os;
        int p;
        os = int'((t + 2) % SLOTS);
        p = ev_ro_part[s];
        ev_out[os] = 1;
        ev_out_what[os] = $sformatf("readout of partition %0d %s %0d seen in cycle %0d", p,
                                    ev_ro_acc[s] ? "slice" : "holding row", ev_ro_slice[s], t);
        for (int b = 0; b < lane_count; b++) begin
          if (ev_ro_acc[s]) begin
            int lane;
            int value;
            lane = 4 * (b / 4) + ev_ro_slice[s];
            value = acc[p][lane];
            ev_out_bytes[os][b] = value[8*(b%4)+:8];
            ev_out_known[os][b] = acc_known[p][lane];
          end else begin
            ev_out_bytes[os][b] = hold[p][b];
            ev_out_known[os][b] = hold_known[p][b];
          end
        end
        ev_ro[s] = 0;
      end

      rd_valid = ev_out[s];
      rd_what = ev_out[s] ? ev_out_what[s] : "no readout";
      for (int b = 0; b < lane_count; b++) begin
        rd_bytes[b] = ev_out[s] ? ev_out_bytes[s][b] : 8'd0;
        rd_known[b] = ev_out[s] ? ev_out_known[s][b] : 1'b1;
      end
      ev_out[s] = 0;

      if (ev_col[s]) begin
        int us;
        int ls;
        us = int'((t + 3) % SLOTS);
        ev_upd[us] = 1;
        ev_upd_mul[us] = ev_col_op[s] == OP_MUL;
        for (int p = 0; p < part_count; p++)
          for (int l = 0; l < lane_count; l++) begin
            bit signed [7:0] column;
            bit signed [7:0] operand;
            column = in.bank_rd[256*p+8*l+:8];
            operand = opbuf[p][ev_col_row[s]][l];
            ev_prod[us][p][l] = int'(column) * int'(operand);
            ev_prod_known[us][p][l] = op_known[p][ev_col_row[s]][l];
          end
        if (ev_col_close_prev[s])
          ev_load[us] = 1;
        if (ev_col_close[s]) begin
          ls = int'((t + 4) % SLOTS);
          ev_load[ls] = 1;
        end
        ev_col[s] = 0;
      end

      if (ev_load[s]) begin
        load_holding_rows();
        ev_load[s] = 0;
      end

      if (ev_upd[s]) begin
        for (int p = 0; p < part_count; p++)
          for (int l = 0; l < lane_count; l++) begin
            if (ev_upd_mul[s]) begin
              acc[p][l] = ev_prod[s][p][l];
              acc_known[p][l] = ev_prod_known[s][p][l];
            end else begin
              acc[p][l] = acc[p][l] + ev_prod[s][p][l];
              acc_known[p][l] = acc_known[p][l] && ev_prod_known[s][p][l];
            end
          end
        ev_upd[s] = 0;
      end

      // sequencer state in cycle t+1
      judged = state_at_next();

      if (t <= state_unsure_until && t >= release_cyc + 4
          && (in.step || in.wr_valid || (in.mrw_valid && (in.mrw_addr == REG_CTRL || is_program_reg(in.mrw_addr)))))
        ambiguous("request while the run state follows an unfinished ring write");

      // requests on the ports in cycle t
      if (accepting()) begin
        if (in.step) begin
          if (judged == ISSUING)
            issue(t, err_set);
          else if (judged == IDLE)
            err_set[ERR_STEP_IDLE] = 1;
          else
            err_set[ERR_STEP_LATE] = 1;
        end

        if (in.wr_valid) begin
          if (last_full_accept == t - 1) begin
            err_set[ERR_WR_BUSY] = 1;
          end else if (judged != IDLE) begin
            err_set[ERR_OPW_DROP] = 1;
          end else begin
            write_operand(in);
            wr_accept = 1;
            last_wr_accept = t;
            if (!in.wr_chop)
              last_full_accept = t;
            recent_wr_cyc[s] = t;
            recent_wr_part[s] = in.wr_part;
            recent_wr_row[s] = in.wr_row;
          end
        end

        if (in.mrw_valid) begin
          mrw_addr = in.mrw_addr;
          register_write(in.mrw_addr, in.mrw_data, judged, err_set, err_clear, t);
        end

        if (in.rd_valid) begin
          int rs;
          rs = int'((t + 4) % SLOTS);
          ev_ro[rs] = 1;
          ev_ro_part[rs] = in.rd_part;
          ev_ro_acc[rs] = in.rd_acc;
          ev_ro_slice[rs] = in.rd_slice;
        end
      end

      err_x = err_x & ~err_clear & ~err_set;
      err = (err & ~err_clear) | err_set;
      state = judged;
      cyc = t + 1;
      take_snapshot(err_set, mrw_addr, wr_accept);
    endfunction

    // --------------------------------------------------------------
    // core outputs

    function void check_core(bit [2047:0] bank_wb, bit gdb_valid, bit [255:0] gdb_data);
      int bad;
      if (!core_judged())
        return;
      bad = 0;
      for (int p = 0; p < part_count; p++)
        for (int l = 0; l < lane_count; l++)
          if (wb_known[p][l]) begin
            checked_bytes++;
            if (bank_wb[256*p+8*l+:8] !== wb_out[p][l]) begin
              if (bad < 4)
                fail($sformatf("bank_wb_data partition %0d byte %0d is %02h, expected %02h",
                               p, l, bank_wb[256*p+8*l+:8], wb_out[p][l]));
              bad++;
            end
          end
      if (gdb_valid !== rd_valid)
        fail($sformatf("gdb_rd_valid is %b, expected %b", gdb_valid, rd_valid));
      for (int b = 0; b < lane_count; b++)
        if (rd_known[b]) begin
          checked_bytes++;
          if (gdb_data[8*b+:8] !== rd_bytes[b]) begin
            if (bad < 8)
              fail($sformatf("gdb_rd_data byte %0d is %02h, expected %02h (%s)", b, gdb_data[8*b+:8], rd_bytes[b],
                             rd_what));
            bad++;
          end
        end
      if (verbose > 0 && rd_valid) begin
        string line;
        line = "";
        for (int b = lane_count - 1; b >= 0; b--)
          line = {line, $sformatf("%02h", rd_bytes[b]), b % 4 == 0 ? " " : ""};
        $display("readout %s\n  expected %s\n  dut      %h", rd_what, line, gdb_data);
      end
    endfunction

    // --------------------------------------------------------------
    // register ring

    function bit ring_judged();
      return rcyc > ring_fall_rcyc && rcyc >= 2;
    endfunction

    function void put_fixed(longint leave, ring_frame_t frame, bit local_refusal, int id);
      int s;
      s = int'(leave % SLOTS);
      if (fx_valid[s])
        fail("two frames scheduled for one ring cycle");
      fx_valid[s] = 1;
      fx_frame[s] = frame;
      fx_local[s] = local_refusal;
      fx_id[s] = id;
    endfunction

    function bit core_ok_for_ring();
      return rst_n_now && core_seen_high >= 2;
    endfunction

    // The bench drives a frame in ring cycle rcyc
    function void ring_input(ring_frame_t frame, int id);
      int s;
      s = int'(rcyc % 4);
      in_frame[s] = frame;
      in_id[s] = id;
      in_clk[s] = cyc;
      in_taken[s] = !ring_in_reset && rcyc >= ring_rel_rcyc + 2;
      if (frame.valid && !in_taken[s] && id >= 0)
        ring_status[id] = RING_IGNORED;
    endfunction

    function void ring_reset_fall();
      ring_rst_now = 0;
      ring_in_reset = 1;
      ring_fall_rcyc = rcyc;
      for (int s = 0; s < SLOTS; s++) begin
        if (fx_valid[s] && fx_local[s] && fx_id[s] >= 0)
          ring_status[fx_id[s]] = RING_ABANDONED;
        fx_valid[s] = 0;
      end
      for (int s = 0; s < 4; s++) begin
        if (in_taken[s] && in_frame[s].valid && in_id[s] >= 0)
          ring_status[in_id[s]] = RING_IGNORED;
        in_taken[s] = 0;
      end
      if (lt_active) begin
        if (lt_write && !lt_core_reset)
          ambiguous("ring reset abandons a ring write");
        ring_status[lt_id] = RING_ABANDONED;
        lt_active = 0;
      end
    endfunction

    function void ring_reset_release();
      ring_rst_now = 1;
    endfunction

    // The rising ring_clk edge that ends ring cycle rcyc
    function void ring_edge();
      int s;
      if (rcyc >= 1) begin
        s = int'((rcyc - 1) % 4);
        if (in_taken[s] && in_frame[s].valid) begin
          ring_frame_t frame;
          frame = in_frame[s];
          if (frame.resp) begin
            put_fixed(rcyc + 1, frame, 0, -1);
          end else if (frame.hop != 0) begin
            frame.hop = frame.hop - 4'd1;
            put_fixed(rcyc + 1, frame, 0, -1);
          end else if (!core_ok_for_ring() || lt_active) begin
            ring_frame_t refusal;
            refusal = frame;
            refusal.valid = 1;
            refusal.resp = 1;
            refusal.refused = 1;
            refusal.data = 0;
            put_fixed(rcyc + 1, refusal, 1, in_id[s]);
          end else begin
            lt_active = 1;
            lt_id = in_id[s];
            lt_r = rcyc - 1;
            lt_deadline = lt_r + 10;
            lt_refused_by = lt_r + 7;
            lt_write = frame.write;
            lt_addr = frame.addr;
            lt_data = frame.data;
            lt_clk0 = in_clk[s];
            lt_core_reset = 0;
            lt_fall_clk = NEVER;
          end
        end
        in_taken[s] = 0;
      end
      if (rst_n_now) begin
        if (core_seen_high < 8)
          core_seen_high++;
      end else begin
        core_seen_high = 0;
      end
      if (ring_rst_now && ring_in_reset) begin
        ring_in_reset = 0;
        ring_rel_rcyc = rcyc;
      end
      rcyc++;
    endfunction

    function bit read_matches(bit [6:0] addr, bit [7:0] data, longint from_clk, longint to_clk);
      int a;
      a = addr < 16 ? int'(addr) : -1;
      if (a < 0)
        return data == 0;
      if (to_clk - from_clk >= HIST - 4)
        ambiguous("ring transfer longer than the register history");
      for (longint c = from_clk; c <= to_clk; c++) begin
        int h;
        h = int'(c % HIST);
        if (snap_cyc[h] == c && !snap_reset[h])
          if (((data ^ snap_value[h][a]) & ~snap_x[h][a]) == 0)
            return 1;
      end
      return 0;
    endfunction

    // Outputs of ring cycle rcyc
    function void ring_check(ring_frame_t out);
      int s;
      if (!ring_judged())
        return;
      s = int'(rcyc % SLOTS);
      if (fx_valid[s]) begin
        if (fx_local[s]) begin
          if (!(out.valid && out.resp && out.refused && out.addr == fx_frame[s].addr && out.data == 0
                && out.hop == 0 && out.write == fx_frame[s].write))
            fail($sformatf("ring_out %p, expected a refused response for address %02h", out, fx_frame[s].addr));
          else if (fx_id[s] >= 0) begin
            ring_status[fx_id[s]] = RING_REFUSED;
            ring_done_rcyc[fx_id[s]] = rcyc;
          end
        end else if (out !== fx_frame[s]) begin
          fail($sformatf("ring_out %p, expected the forwarded frame %p", out, fx_frame[s]));
        end
        if (lt_active && rcyc >= lt_r + 2)
          lt_deadline++;
        // a refusal due in this slot waits one ring cycle
        if (lt_active && rcyc >= lt_r + 5 && rcyc <= lt_refused_by)
          lt_refused_by++;
        fx_valid[s] = 0;
      end else if (lt_active && rcyc >= lt_r + 2) begin
        if (out.valid) begin
          longint to_clk;
          to_clk = lt_core_reset ? lt_fall_clk : cyc;
          ring_done_rcyc[lt_id] = rcyc;
          if (!out.resp || out.addr != lt_addr || out.hop != 0 || out.write != lt_write) begin
            fail($sformatf("ring_out %p, expected the response for address %02h", out, lt_addr));
            ring_status[lt_id] = RING_FAILED;
          end else if (out.refused) begin
            if (!lt_core_reset)
              fail($sformatf("ring request for address %02h refused with the core out of reset", lt_addr));
            else if (rcyc < lt_r + 5 || rcyc > lt_refused_by)
              fail($sformatf("refused response %0d ring cycles after the request, expected 5 to %0d", rcyc - lt_r,
                             lt_refused_by - lt_r));
            if (out.data != 0)
              fail("refused response with data");
            ring_status[lt_id] = RING_REFUSED;
          end else begin
            ring_status[lt_id] = RING_DONE;
            ring_result[lt_id] = out.data;
            if (lt_write) begin
              if (out.data != lt_data)
                fail($sformatf("ring write response data %02h, expected %02h", out.data, lt_data));
              if (!lt_core_reset)
                ring_write_effect(lt_addr, lt_data, lt_clk0, cyc);
            end else begin
              if (!read_matches(lt_addr, out.data, lt_clk0, to_clk))
                fail($sformatf("ring read of %02h returned %02h, expected %02h",
                               lt_addr, out.data, reg_value(lt_addr)));
              else if (lt_addr == REG_ERR && err_x != 0)
                adopt_err(out.data, lt_clk0);
            end
          end
          lt_active = 0;
        end else if (rcyc >= lt_deadline) begin
          fail($sformatf("no response to the ring request for address %02h from ring cycle %0d", lt_addr, lt_r));
          ring_status[lt_id] = RING_FAILED;
          lt_active = 0;
        end
      end else if (out.valid) begin
        fail($sformatf("ring_out %p where no frame leaves", out));
      end
    endfunction

    function void adopt_err(bit [7:0] data, longint from_clk);
      bit [6:0] later;
      later = 0;
      for (longint c = from_clk; c <= cyc; c++) begin
        int h;
        h = int'(c % HIST);
        if (snap_cyc[h] == c)
          later |= snap_err_set[h];
      end
      err = (err & ~err_x) | (data[6:0] & err_x) | (later & err_x);
      err_x = 0;
    endfunction

    // A ring write took effect in some clk cycle from c0 to c1
    function void ring_write_effect(bit [6:0] addr, bit [7:0] data, longint c0, longint c1);
      int same;
      int cycles;
      bit idle_all;
      bit idle_none;
      bit issuing_all;
      bit [6:0] set_during;
      bit wr_during;
      same = 0;
      cycles = 0;
      idle_all = 1;
      idle_none = 1;
      issuing_all = 1;
      set_during = 0;
      wr_during = 0;
      for (longint c = c0; c <= c1; c++) begin
        int h;
        h = int'(c % HIST);
        if (snap_cyc[h] != c)
          continue;
        cycles++;
        if (snap_mrw_addr[h] == int'(addr))
          same++;
        if (snap_state[h] == IDLE)
          idle_none = 0;
        else
          idle_all = 0;
        if (snap_state[h] != ISSUING || snap_unsure[h])
          issuing_all = 0;
        set_during |= snap_err_set[h];
      end
      for (longint c = c0 - 5; c <= c1; c++) begin
        int h;
        h = int'(c % HIST);
        if (snap_cyc[h] == c && snap_wr_accept[h])
          wr_during = 1;
      end

      if (addr > REG_INSTR_BYTE)
        return;
      if (same == cycles && cycles > 0)
        return;
      if (same != 0) begin
        if (addr == REG_ERR)
          err_x |= data[6:0] & err;
        else
          ambiguous($sformatf("ring write to %02h meets mode-register writes in some cycles", addr));
        return;
      end

      case (addr)
        REG_CTRL: begin
          if (data[1]) begin
            if (issuing_all && state == ISSUING && t_draining < cyc) begin
              state = DRAINING;
              t_idle = cyc + 9;
              state_unsure_until = cyc + 9;
              ctrl_x_until = cyc + 9;
            end else if (!idle_all) begin
              if (!(idle_none && state != ISSUING))
                ambiguous("ring abort during a change of run state");
            end
          end else if (data[0]) begin
            if (idle_all && state_at_next() == IDLE) begin
              if (wr_during)
                ambiguous("ring start near an operand write");
              state = ISSUING;
              pc = 0;
              for (int i = 0; i < 3; i++)
                loop_counter[i] = loop_count[i];
            end else if (!idle_none) begin
              ambiguous("ring start during a change of run state");
            end
          end
        end
        REG_ERR: begin
          err_x = (err_x | (data[6:0] & set_during)) & err;
          err = err & ~(data[6:0] & ~set_during);
          err_x = err_x & err;
        end
        default: begin
          if (idle_all) begin
            bit [6:0] dummy_set;
            bit [6:0] dummy_clear;
            dummy_set = 0;
            dummy_clear = 0;
            register_write(addr, data, IDLE, dummy_set, dummy_clear, cyc);
          end else if (idle_none) begin
            err[ERR_PROG_DROP] = 1;
            err_x[ERR_PROG_DROP] = 0;
          end else begin
            ambiguous("ring program write during a change of run state");
          end
        end
      endcase
    endfunction

    function ring_status_e status_of(int id);
      if (!ring_status.exists(id))
        return RING_PENDING;
      return ring_status[id];
    endfunction

    function bit ring_local_busy();
      return lt_active;
    endfunction

  endclass

endpackage
