// Bank-pair partition: operand buffer, 32 MAC lanes and the readout register.
// A micro-op from the broadcast is registered on entry. A MAC or MUL reads
// its operand row while the column arrives on the read port in the next
// cycle, and the product reaches the accumulators three cycles later. Closed
// sums are requantized into the holding row, which a write-back copies to the
// write-back port.

module pim_bank_pair (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] rd_data,
  output logic [255:0] wb_data,
  input  logic         bc_op_valid,
  input  logic [1:0]   bc_op,
  input  logic         bc_close,
  input  logic         bc_close_prev,
  input  logic [5:0]   bc_row,
  input  logic         bc_wr_valid,
  input  logic         bc_wr_half,
  input  logic [127:0] bc_wr_data,
  input  logic         bc_ro_acc,
  input  logic [1:0]   bc_ro_slice,
  input  logic [4:0]   bc_shift,
  input  logic         sel_wr,
  input  logic         sel_ro,
  output logic [255:0] ro_data,
  input  logic         scan_en,
  // The scan inputs are read only once the chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int LANES = 32;

  logic          local_rst_n;

  logic          ram_read;
  logic          ram_write;
  logic          ram_write_half;
  logic [5:0]    ram_row;
  logic [127:0]  ram_write_data;

  logic          column_valid;
  logic          partial_valid;
  logic          product_valid;
  logic          accumulate_enable;
  logic          start_sum;
  logic          capture_enable;
  logic          write_back_enable;
  logic [4:0]    shift;

  logic          readout_select;
  logic          readout_acc;
  logic [1:0]    readout_slice;

  logic [255:0]  operand_row;
  logic [1023:0] accumulators;
  logic [255:0]  holding_row;

  assign scan_out = '0;

  // Reset register
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  pim_step_control u_control (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_en           (scan_en),
    .bc_op_valid       (bc_op_valid),
    .bc_op             (bc_op),
    .bc_close          (bc_close),
    .bc_close_prev     (bc_close_prev),
    .bc_row            (bc_row),
    .bc_wr_valid       (bc_wr_valid),
    .bc_wr_half        (bc_wr_half),
    .bc_wr_data        (bc_wr_data),
    .bc_ro_acc         (bc_ro_acc),
    .bc_ro_slice       (bc_ro_slice),
    .bc_shift          (bc_shift),
    .sel_wr            (sel_wr),
    .sel_ro            (sel_ro),
    .ram_read          (ram_read),
    .ram_write         (ram_write),
    .ram_write_half    (ram_write_half),
    .ram_row           (ram_row),
    .ram_write_data    (ram_write_data),
    .column_valid      (column_valid),
    .partial_valid     (partial_valid),
    .product_valid     (product_valid),
    .accumulate_enable (accumulate_enable),
    .start_sum         (start_sum),
    .capture_enable    (capture_enable),
    .write_back_enable (write_back_enable),
    .shift             (shift),
    .readout_select    (readout_select),
    .readout_acc       (readout_acc),
    .readout_slice     (readout_slice)
  );

  pim_operand_buffer u_operand_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .read         (ram_read),
    .write        (ram_write),
    .write_half   (ram_write_half),
    .row          (ram_row),
    .write_data   (ram_write_data),
    .column_valid (column_valid),
    .operand_row  (operand_row)
  );

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    pim_lane u_lane (
      .clk               (clk),
      .rst_n             (local_rst_n),
      .scan_en           (scan_en),
      .column_valid      (column_valid),
      .partial_valid     (partial_valid),
      .product_valid     (product_valid),
      .accumulate_enable (accumulate_enable),
      .start_sum         (start_sum),
      .capture_enable    (capture_enable),
      .write_back_enable (write_back_enable),
      .shift             (shift),
      .read_byte         (rd_data[8 * i +: 8]),
      .operand_byte      (operand_row[8 * i +: 8]),
      .write_back_byte   (wb_data[8 * i +: 8]),
      .accumulator       (accumulators[32 * i +: 32]),
      .holding_byte      (holding_row[8 * i +: 8])
    );
  end

  pim_readout_register u_readout (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .select       (readout_select),
    .source_acc   (readout_acc),
    .slice        (readout_slice),
    .accumulators (accumulators),
    .holding_row  (holding_row),
    .ro_data      (ro_data)
  );

endmodule
