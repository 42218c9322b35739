// Lambare-PIM bank compute block, one channel: the shared top level and its
// eight bank-pair partitions. Mode-register writes program a 32-entry buffer
// that the sequencer replays, one instruction for each column step strobe,
// into all eight partitions in lockstep. Operand writes and readouts use the
// global data bus, and the register ring reaches the same registers.
module pim_channel (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,

  input  logic          cmd_mrw_valid,
  input  logic [6:0]    cmd_mrw_addr,
  input  logic [7:0]    cmd_mrw_data,
  input  logic          cmd_step,
  input  logic          cmd_rd_valid,
  input  logic [2:0]    cmd_rd_part,
  input  logic          cmd_rd_acc,
  input  logic [1:0]    cmd_rd_slice,

  input  logic          gdb_wr_valid,
  input  logic [255:0]  gdb_wr_data,
  input  logic [2:0]    gdb_wr_part,
  input  logic [5:0]    gdb_wr_row,
  input  logic          gdb_wr_chop,
  input  logic          gdb_wr_bus_half,
  input  logic          gdb_wr_row_half,
  output logic          gdb_rd_valid,
  output logic [255:0]  gdb_rd_data,

  input  logic [2047:0] bank_rd_data,
  output logic [2047:0] bank_wb_data,

  input  logic          ring_in_valid,
  input  logic          ring_in_resp,
  input  logic [3:0]    ring_in_hop,
  input  logic          ring_in_write,
  input  logic          ring_in_refused,
  input  logic [6:0]    ring_in_addr,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_resp,
  output logic [3:0]    ring_out_hop,
  output logic          ring_out_write,
  output logic          ring_out_refused,
  output logic [6:0]    ring_out_addr,
  output logic [7:0]    ring_out_data,

  input  logic          scan_en,
  // Inputs 8 to 10 feed the top's own chains, which the layout stitches.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]   scan_out
);

  // resets
  logic core_reset_sync_n;
  logic pair_rst_n;
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic ring_core_rst_n;

  // port registers
  logic         mrw_valid;
  logic [6:0]   mrw_addr;
  logic [7:0]   mrw_data;
  logic         step;
  logic         rd_valid;
  logic [2:0]   rd_part;
  logic         rd_acc;
  logic [1:0]   rd_slice;
  logic         wr_valid;
  logic [255:0] wr_data;
  logic [2:0]   wr_part;
  logic [5:0]   wr_row;
  logic         wr_chop;
  logic         wr_bus_half;
  logic         wr_row_half;

  // registers and program
  logic            start;
  logic            abort;
  logic [4:0]      prog_last;
  logic [4:0]      shift;
  logic [2:0][4:0] loop_start;
  logic [2:0][7:0] loop_count;
  logic            ptr_write;
  logic [4:0]      ptr_value;
  logic            byte_write;
  logic [7:0]      byte_value;
  logic [7:0]      read_value;
  logic [4:0]      instr_ptr;
  logic [11:0]     instruction;

  // sequencer
  logic       idle;
  logic       run_active;
  logic [31:0] pc_select;
  logic       issue_valid;
  logic [1:0] issue_op;
  logic       issue_close;
  logic       issue_close_prev;
  logic [5:0] issue_row;
  logic       step_idle;
  logic       step_late;
  logic       wb_early;
  logic       start_early;

  // aligner
  logic         write_accepted;
  logic         wr_hold;
  logic         opw_drop;
  logic         wr_busy;
  logic         half_valid;
  logic [7:0]   half_sel;
  logic [5:0]   half_row;
  logic         half_upper;
  logic [127:0] half_data;

  // readout
  logic [7:0]         ro_sel;
  logic               ro_acc;
  logic [1:0]         ro_slice;
  logic [7:0][255:0]  ro_data;

  // ring crossing
  logic       ring_req;
  logic       ring_ack;
  logic       ring_access;
  logic       held_write;
  logic [6:0] held_addr;
  logic [7:0] held_data;
  logic [7:0] ring_read_data;

  // broadcast, index 0 drives partitions 0 to 3 and index 1 drives 4 to 7
  logic         bc_op_valid [2];
  logic [1:0]   bc_op [2];
  logic         bc_close [2];
  logic         bc_close_prev [2];
  logic [5:0]   bc_row [2];
  logic         bc_wr_valid [2];
  logic         bc_wr_half [2];
  logic [127:0] bc_wr_data [2];
  logic         bc_ro_acc [2];
  logic [1:0]   bc_ro_slice [2];
  logic [4:0]   bc_shift [2];
  logic [7:0]   sel_wr;
  logic [7:0]   sel_ro;

  // scan
  logic [3:0] pair_scan_in [8];
  logic [3:0] pair_scan_out [8];

  // core reset: synchronizer, stage A to the partitions, stage B to the top
  pim_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    pair_rst_n <= core_reset_sync_n;
    core_rst_n <= pair_rst_n;
  end

  // ring reset and the ring's view of the core reset
  pim_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .rst_n_out (ring_rst_sync_n)
  );

  pim_reset_sync u_ring_core_reset_sync (
    .clk       (ring_clk),
    .arst_n    (rst_n),
    .rst_n_out (ring_core_rst_n)
  );

  pim_command_port u_command_port (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cmd_mrw_valid   (cmd_mrw_valid),
    .cmd_mrw_addr    (cmd_mrw_addr),
    .cmd_mrw_data    (cmd_mrw_data),
    .cmd_step        (cmd_step),
    .cmd_rd_valid    (cmd_rd_valid),
    .cmd_rd_part     (cmd_rd_part),
    .cmd_rd_acc      (cmd_rd_acc),
    .cmd_rd_slice    (cmd_rd_slice),
    .gdb_wr_valid    (gdb_wr_valid),
    .gdb_wr_data     (gdb_wr_data),
    .gdb_wr_part     (gdb_wr_part),
    .gdb_wr_row      (gdb_wr_row),
    .gdb_wr_chop     (gdb_wr_chop),
    .gdb_wr_bus_half (gdb_wr_bus_half),
    .gdb_wr_row_half (gdb_wr_row_half),
    .wr_hold         (wr_hold),
    .mrw_valid       (mrw_valid),
    .mrw_addr        (mrw_addr),
    .mrw_data        (mrw_data),
    .step            (step),
    .rd_valid        (rd_valid),
    .rd_part         (rd_part),
    .rd_acc          (rd_acc),
    .rd_slice        (rd_slice),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_part         (wr_part),
    .wr_row          (wr_row),
    .wr_chop         (wr_chop),
    .wr_bus_half     (wr_bus_half),
    .wr_row_half     (wr_row_half)
  );

  pim_register_file u_register_file (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .mrw_valid   (mrw_valid),
    .mrw_addr    (mrw_addr),
    .mrw_data    (mrw_data),
    .ring_write  (ring_access & held_write),
    .ring_addr   (held_addr),
    .ring_data   (held_data),
    .idle        (idle),
    .run_active  (run_active),
    .instr_ptr   (instr_ptr),
    .opw_drop    (opw_drop),
    .step_idle   (step_idle),
    .step_late   (step_late),
    .wb_early    (wb_early),
    .start_early (start_early),
    .wr_busy     (wr_busy),
    .start       (start),
    .abort       (abort),
    .prog_last   (prog_last),
    .shift       (shift),
    .loop_start  (loop_start),
    .loop_count  (loop_count),
    .ptr_write   (ptr_write),
    .ptr_value   (ptr_value),
    .byte_write  (byte_write),
    .byte_value  (byte_value),
    .read_data   (read_value)
  );

  pim_instr_buffer u_instr_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ptr_write   (ptr_write),
    .ptr_value   (ptr_value),
    .byte_write  (byte_write),
    .byte_value  (byte_value),
    .pc_select   (pc_select),
    .instruction (instruction),
    .instr_ptr   (instr_ptr)
  );

  pim_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .step             (step),
    .start            (start),
    .abort            (abort),
    .write_accepted   (write_accepted),
    .prog_last        (prog_last),
    .loop_start       (loop_start),
    .loop_count       (loop_count),
    .instruction      (instruction),
    .pc_select        (pc_select),
    .idle             (idle),
    .run_active       (run_active),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_close      (issue_close),
    .issue_close_prev (issue_close_prev),
    .issue_row        (issue_row),
    .step_idle        (step_idle),
    .step_late        (step_late),
    .wb_early         (wb_early),
    .start_early      (start_early)
  );

  pim_aligner u_aligner (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .idle        (idle),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_part     (wr_part),
    .wr_row      (wr_row),
    .wr_chop     (wr_chop),
    .wr_bus_half (wr_bus_half),
    .wr_row_half (wr_row_half),
    .accepted    (write_accepted),
    .wr_hold     (wr_hold),
    .opw_drop    (opw_drop),
    .wr_busy     (wr_busy),
    .half_valid  (half_valid),
    .half_sel    (half_sel),
    .half_row    (half_row),
    .half_upper  (half_upper),
    .half_data   (half_data)
  );

  pim_readout u_readout (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_valid     (rd_valid),
    .rd_part      (rd_part),
    .rd_acc       (rd_acc),
    .rd_slice     (rd_slice),
    .ro_sel       (ro_sel),
    .ro_acc       (ro_acc),
    .ro_slice     (ro_slice),
    .ro_data      (ro_data),
    .gdb_rd_valid (gdb_rd_valid),
    .gdb_rd_data  (gdb_rd_data)
  );

  // spine broadcast registers
  pim_broadcast u_broadcast_west (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_close      (issue_close),
    .issue_close_prev (issue_close_prev),
    .issue_row        (issue_row),
    .half_valid       (half_valid),
    .half_sel         (half_sel[3:0]),
    .half_row         (half_row),
    .half_upper       (half_upper),
    .half_data        (half_data),
    .ro_sel           (ro_sel[3:0]),
    .ro_acc           (ro_acc),
    .ro_slice         (ro_slice),
    .shift            (shift),
    .bc_op_valid      (bc_op_valid[0]),
    .bc_op            (bc_op[0]),
    .bc_close         (bc_close[0]),
    .bc_close_prev    (bc_close_prev[0]),
    .bc_row           (bc_row[0]),
    .bc_wr_valid      (bc_wr_valid[0]),
    .bc_wr_half       (bc_wr_half[0]),
    .bc_wr_data       (bc_wr_data[0]),
    .bc_ro_acc        (bc_ro_acc[0]),
    .bc_ro_slice      (bc_ro_slice[0]),
    .bc_shift         (bc_shift[0]),
    .sel_wr           (sel_wr[3:0]),
    .sel_ro           (sel_ro[3:0])
  );

  pim_broadcast u_broadcast_east (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid),
    .issue_op         (issue_op),
    .issue_close      (issue_close),
    .issue_close_prev (issue_close_prev),
    .issue_row        (issue_row),
    .half_valid       (half_valid),
    .half_sel         (half_sel[7:4]),
    .half_row         (half_row),
    .half_upper       (half_upper),
    .half_data        (half_data),
    .ro_sel           (ro_sel[7:4]),
    .ro_acc           (ro_acc),
    .ro_slice         (ro_slice),
    .shift            (shift),
    .bc_op_valid      (bc_op_valid[1]),
    .bc_op            (bc_op[1]),
    .bc_close         (bc_close[1]),
    .bc_close_prev    (bc_close_prev[1]),
    .bc_row           (bc_row[1]),
    .bc_wr_valid      (bc_wr_valid[1]),
    .bc_wr_half       (bc_wr_half[1]),
    .bc_wr_data       (bc_wr_data[1]),
    .bc_ro_acc        (bc_ro_acc[1]),
    .bc_ro_slice      (bc_ro_slice[1]),
    .bc_shift         (bc_shift[1]),
    .sel_wr           (sel_wr[7:4]),
    .sel_ro           (sel_ro[7:4])
  );

  // partitions
  for (genvar p = 0; p < 8; p++) begin : gen_pair
    localparam int SIDE = p / 4;

    pim_bank_pair u_pair (
      .clk           (clk),
      .rst_n         (pair_rst_n),
      .rd_data       (bank_rd_data[256*p +: 256]),
      .wb_data       (bank_wb_data[256*p +: 256]),
      .bc_op_valid   (bc_op_valid[SIDE]),
      .bc_op         (bc_op[SIDE]),
      .bc_close      (bc_close[SIDE]),
      .bc_close_prev (bc_close_prev[SIDE]),
      .bc_row        (bc_row[SIDE]),
      .bc_wr_valid   (bc_wr_valid[SIDE]),
      .bc_wr_half    (bc_wr_half[SIDE]),
      .bc_wr_data    (bc_wr_data[SIDE]),
      .bc_ro_acc     (bc_ro_acc[SIDE]),
      .bc_ro_slice   (bc_ro_slice[SIDE]),
      .bc_shift      (bc_shift[SIDE]),
      .sel_wr        (sel_wr[p]),
      .sel_ro        (sel_ro[p]),
      .ro_data       (ro_data[p]),
      .scan_en       (scan_en),
      .scan_in       (pair_scan_in[p]),
      .scan_out      (pair_scan_out[p])
    );

    // chains 0 to 3 run west through partitions 0 to 3, chains 4 to 7 east
    if (p % 4 == 0) begin : gen_chain_head
      assign pair_scan_in[p] = scan_in[p +: 4];
    end else begin : gen_chain_link
      assign pair_scan_in[p] = pair_scan_out[p-1];
    end
  end

  // the top's own chains 8 to 10 are stitched in the layout
  assign scan_out = {3'b000, pair_scan_out[7], pair_scan_out[3]};

  // register ring
  pim_ring_stop u_ring_stop (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .core_rst_n       (ring_core_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_resp     (ring_in_resp),
    .ring_in_hop      (ring_in_hop),
    .ring_in_write    (ring_in_write),
    .ring_in_refused  (ring_in_refused),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_resp    (ring_out_resp),
    .ring_out_hop     (ring_out_hop),
    .ring_out_write   (ring_out_write),
    .ring_out_refused (ring_out_refused),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .req              (ring_req),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_data        (held_data),
    .ack              (ring_ack),
    .core_read_data   (ring_read_data)
  );

  pim_ring_target u_ring_target (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req        (ring_req),
    .read_value (read_value),
    .access     (ring_access),
    .ack        (ring_ack),
    .read_data  (ring_read_data)
  );

endmodule
