// Run state, program counter and loop counters of the sequencer.
// In ISSUING every step strobe issues the instruction at pc into the issue
// register, and the next pc is chosen in the same cycle, innermost loop
// first, so strobes may come back to back. The pc is kept one-hot to keep the
// buffer read and the loop decision within one cycle. The last instruction or
// an abort moves the run to DRAINING, which lasts eight cycles.
module pim_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            step,
  input  logic            start,
  input  logic            abort,
  input  logic            write_accepted,
  input  logic [4:0]      prog_last,
  input  logic [2:0][4:0] loop_start,
  input  logic [2:0][7:0] loop_count,
  input  logic [11:0]     instruction,

  output logic [31:0]     pc_select,
  output logic            idle,
  output logic            run_active,

  output logic            issue_valid,
  output logic [1:0]      issue_op,
  output logic            issue_close,
  output logic            issue_close_prev,
  output logic [5:0]      issue_row,

  output logic            step_idle,
  output logic            step_late,
  output logic            wb_early,
  output logic            start_early
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    ISSUING  = 2'd1,
    DRAINING = 2'd2
  } run_state_t;

  localparam logic [1:0] OP_MAC = 2'd1;
  localparam logic [1:0] OP_MUL = 2'd2;
  localparam logic [1:0] OP_WB = 2'd3;

  run_state_t      state;
  logic [2:0]      drain_count;
  logic [2:0][7:0] loop_counter;
  logic [2:0]      accepted_history;
  logic            sum_open;
  logic [2:0]      wb_gap;

  logic            issue;
  logic            write_window;
  logic            run_start;
  logic [1:0]      op;
  logic            close;
  logic [5:0]      row;
  logic [2:0]      loop_end;
  logic            accumulate;
  logic            close_prev;
  logic [2:0]      counter_live;
  logic [2:0]      count_live;
  logic [2:0]      counter_above_one;
  logic [2:0]      jump;
  logic [2:0]      reload;
  logic            no_jump;
  logic            finish;
  logic [31:0]     last_select;
  logic [2:0][31:0] start_select;
  logic [31:0]     next_select;

  assign idle = state == IDLE;
  assign run_active = ~idle;
  assign issue = step & (state == ISSUING);

  // start refused within three cycles of an accepted operand write
  assign write_window = write_accepted | (|accepted_history);
  assign run_start = start & idle & ~write_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_history <= '0;
    end else begin
      accepted_history <= {accepted_history[1:0], write_accepted};
    end
  end

  // instruction fields
  assign op = instruction[1:0];
  assign close = instruction[2];
  assign row = instruction[8:3];
  assign loop_end = instruction[11:9];
  assign accumulate = (op == OP_MAC) | (op == OP_MUL);
  assign close_prev = (op == OP_MUL) & sum_open;

  // loop search, innermost first
  always_comb begin
    logic searching;
    searching = 1'b1;
    for (int n = 0; n < 3; n++) begin
      jump[n] = searching & loop_end[n] & counter_live[n];
      reload[n] = searching & loop_end[n] & ~counter_live[n];
      searching = searching & ~jump[n];
    end
    no_jump = searching;
  end

  // next values of the live flags, ahead of the decision
  always_comb begin
    for (int n = 0; n < 3; n++) begin
      count_live[n] = loop_count[n] != 8'd0;
      counter_above_one[n] = loop_counter[n] > 8'd1;
    end
  end

  // program end and loop starts, decoded
  assign last_select = 32'd1 << prog_last;
  assign start_select[0] = 32'd1 << loop_start[0];
  assign start_select[1] = 32'd1 << loop_start[1];
  assign start_select[2] = 32'd1 << loop_start[2];

  assign finish = no_jump & (|(pc_select & last_select));

  always_comb begin
    if (jump[0]) begin
      next_select = start_select[0];
    end else if (jump[1]) begin
      next_select = start_select[1];
    end else if (jump[2]) begin
      next_select = start_select[2];
    end else begin
      next_select = {pc_select[30:0], pc_select[31]};
    end
  end

  // run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (run_start) begin
            state <= ISSUING;
          end
        end
        ISSUING: begin
          if (abort || (issue && finish)) begin
            state <= DRAINING;
          end
        end
        default: begin
          if (drain_count == 3'd0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // drain length, loaded on the way into DRAINING
  always_ff @(posedge clk) begin
    if (state == ISSUING) begin
      drain_count <= 3'd7;
    end else if (state == DRAINING) begin
      drain_count <= drain_count - 3'd1;
    end
  end

  // program counter, loop counters and their nonzero flags
  always_ff @(posedge clk) begin
    if (run_start) begin
      pc_select <= 32'd1;
      loop_counter <= loop_count;
      counter_live <= count_live;
    end else if (issue) begin
      pc_select <= next_select;
      for (int n = 0; n < 3; n++) begin
        if (jump[n]) begin
          loop_counter[n] <= loop_counter[n] - 8'd1;
          counter_live[n] <= counter_above_one[n];
        end else if (reload[n]) begin
          loop_counter[n] <= loop_count[n];
          counter_live[n] <= count_live[n];
        end
      end
    end
  end

  // open sum and write-back gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_open <= 1'b0;
      wb_gap <= '0;
    end else begin
      if (issue && accumulate) begin
        sum_open <= ~close;
      end
      if (issue && accumulate && close) begin
        wb_gap <= 3'd5;
      end else if (issue && close_prev) begin
        wb_gap <= 3'd4;
      end else if (wb_gap != 3'd0) begin
        wb_gap <= wb_gap - 3'd1;
      end
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_op <= op;
    issue_close <= close;
    issue_close_prev <= close_prev;
    issue_row <= row;
  end

  // errors
  assign step_idle = step & idle;
  assign step_late = step & (state == DRAINING);
  assign wb_early = issue & (op == OP_WB) & (wb_gap != 3'd0);
  assign start_early = start & idle & write_window;

endmodule
