// Core register map shared by the mode-register port and the ring.
// Both writers are decoded in the same cycle. Where they address the same
// register the mode-register write is taken and the ring write is dropped.
// Program registers only change while the sequencer is idle.
module pim_register_file (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            mrw_valid,
  input  logic [6:0]      mrw_addr,
  input  logic [7:0]      mrw_data,
  input  logic            ring_write,
  input  logic [6:0]      ring_addr,
  input  logic [7:0]      ring_data,

  input  logic            idle,
  input  logic            run_active,
  input  logic [4:0]      instr_ptr,

  input  logic            opw_drop,
  input  logic            step_idle,
  input  logic            step_late,
  input  logic            wb_early,
  input  logic            start_early,
  input  logic            wr_busy,

  output logic            start,
  output logic            abort,
  output logic [4:0]      prog_last,
  output logic [4:0]      shift,
  output logic [2:0][4:0] loop_start,
  output logic [2:0][7:0] loop_count,
  output logic            ptr_write,
  output logic [4:0]      ptr_value,
  output logic            byte_write,
  output logic [7:0]      byte_value,
  output logic [7:0]      read_data
);

  localparam int REG_CTRL = 0;
  localparam int REG_ERR = 1;
  localparam int REG_PROG_LAST = 2;
  localparam int REG_SHIFT = 3;
  localparam int REG_LOOP0_START = 4;
  localparam int REG_INSTR_PTR = 10;
  localparam int REG_INSTR_BYTE = 11;
  localparam int REG_COUNT = 12;

  logic [REG_COUNT-1:0] mrw_hit;
  logic [REG_COUNT-1:0] ring_hit;
  logic [REG_COUNT-1:0] write_en;
  logic [7:0]           write_value [REG_COUNT];
  logic                 prog_drop;
  logic [6:0]           err;
  logic [6:0]           err_set;
  logic [6:0]           err_clear;

  // write decode
  always_comb begin
    for (int i = 0; i < REG_COUNT; i++) begin
      mrw_hit[i] = mrw_valid & (mrw_addr == 7'(i));
      ring_hit[i] = ring_write & (ring_addr == 7'(i));
      write_en[i] = mrw_hit[i] | ring_hit[i];
      write_value[i] = mrw_hit[i] ? mrw_data : ring_data;
    end
  end

  // run control
  assign start = write_en[REG_CTRL] & write_value[REG_CTRL][0] & ~write_value[REG_CTRL][1];
  assign abort = write_en[REG_CTRL] & write_value[REG_CTRL][1];

  // program writes
  assign prog_drop = (|write_en[REG_INSTR_BYTE:REG_PROG_LAST]) & ~idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_last <= '0;
      shift <= '0;
      loop_start <= '0;
      loop_count <= '0;
    end else if (idle) begin
      if (write_en[REG_PROG_LAST]) begin
        prog_last <= write_value[REG_PROG_LAST][4:0];
      end
      if (write_en[REG_SHIFT]) begin
        shift <= write_value[REG_SHIFT][4:0];
      end
      for (int n = 0; n < 3; n++) begin
        if (write_en[REG_LOOP0_START + 2*n]) begin
          loop_start[n] <= write_value[REG_LOOP0_START + 2*n][4:0];
        end
        if (write_en[REG_LOOP0_START + 2*n + 1]) begin
          loop_count[n] <= write_value[REG_LOOP0_START + 2*n + 1];
        end
      end
    end
  end

  assign ptr_write = write_en[REG_INSTR_PTR] & idle;
  assign ptr_value = write_value[REG_INSTR_PTR][4:0];
  assign byte_write = write_en[REG_INSTR_BYTE] & idle;
  assign byte_value = write_value[REG_INSTR_BYTE];

  // error bits, a new event wins over its clear
  assign err_set = {wr_busy, start_early, wb_early, step_late, step_idle, prog_drop, opw_drop};
  assign err_clear = {7{write_en[REG_ERR]}} & write_value[REG_ERR][6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err <= '0;
    end else begin
      err <= (err & ~err_clear) | err_set;
    end
  end

  // ring read
  always_comb begin
    read_data = '0;
    case (ring_addr)
      7'(REG_CTRL): read_data = {7'b0, run_active};
      7'(REG_ERR): read_data = {1'b0, err};
      7'(REG_PROG_LAST): read_data = {3'b0, prog_last};
      7'(REG_SHIFT): read_data = {3'b0, shift};
      7'(REG_LOOP0_START): read_data = {3'b0, loop_start[0]};
      7'(REG_LOOP0_START + 1): read_data = loop_count[0];
      7'(REG_LOOP0_START + 2): read_data = {3'b0, loop_start[1]};
      7'(REG_LOOP0_START + 3): read_data = loop_count[1];
      7'(REG_LOOP0_START + 4): read_data = {3'b0, loop_start[2]};
      7'(REG_LOOP0_START + 5): read_data = loop_count[2];
      7'(REG_INSTR_PTR): read_data = {3'b0, instr_ptr};
      default: read_data = '0;
    endcase
  end

endmodule
