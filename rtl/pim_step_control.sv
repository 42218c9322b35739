// Input register and control pipeline of a bank-pair partition.
// Every broadcast and select input is registered once, and the row address
// and write data go from there straight to the operand macros. A MAC or MUL
// travels down a chain of stage valid bits that enable the lane registers of
// each stage (column, partial products, product, accumulator). The holding
// row is loaded by a MUL that closes the open sum, as the accumulators take
// the new product, or one cycle after the accumulate of a step with its close
// flag.

module pim_step_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  output logic         ram_read,
  output logic         ram_write,
  output logic         ram_write_half,
  output logic [5:0]   ram_row,
  output logic [127:0] ram_write_data,

  output logic         column_valid,
  output logic         partial_valid,
  output logic         product_valid,
  output logic         accumulate_enable,
  output logic         start_sum,
  output logic         capture_enable,
  output logic         write_back_enable,
  output logic [4:0]   shift,

  output logic         readout_select,
  output logic         readout_acc,
  output logic [1:0]   readout_slice
);

  localparam logic [1:0] OP_WB = 2'd3;

  logic       op_valid;
  logic [1:0] op;
  logic       close;
  logic       close_prev;
  logic       write_take;
  logic       write_clk;

  logic       column_mul;
  logic       column_close;
  logic       column_close_prev;
  logic       partial_mul;
  logic       partial_close;
  logic       partial_close_prev;
  logic       product_mul;
  logic       product_close;
  logic       product_close_prev;
  logic       sum_valid;
  logic       sum_mul;
  logic       sum_close;
  logic       sum_close_prev;
  logic       close_valid;

  // Input register
  assign write_take = bc_wr_valid & sel_wr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      ram_write <= 1'b0;
      readout_select <= 1'b0;
    end else begin
      op_valid <= bc_op_valid;
      ram_write <= write_take;
      readout_select <= sel_ro;
    end
  end

  always_ff @(posedge clk) begin
    op <= bc_op;
    close <= bc_close;
    close_prev <= bc_close_prev;
    ram_row <= bc_row;
    ram_write_half <= bc_wr_half;
    readout_acc <= bc_ro_acc;
    readout_slice <= bc_ro_slice;
    shift <= bc_shift;
  end

  pim_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_data <= bc_wr_data;
  end

  // Decode
  // MAC is 1 and MUL is 2, so a read is an op with exactly one bit set.
  assign ram_read = op_valid & (op[1] ^ op[0]);
  assign write_back_enable = (op_valid & (op == OP_WB)) | !rst_n;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      column_valid <= ram_read;
      partial_valid <= column_valid;
      product_valid <= partial_valid;
      sum_valid <= product_valid;
      close_valid <= sum_valid & sum_close;
    end
  end

  // Stage flags
  always_ff @(posedge clk) begin
    column_mul <= op[1];
    column_close <= close;
    column_close_prev <= close_prev;
    partial_mul <= column_mul;
    partial_close <= column_close;
    partial_close_prev <= column_close_prev;
    product_mul <= partial_mul;
    product_close <= partial_close;
    product_close_prev <= partial_close_prev;
    sum_mul <= product_mul;
    sum_close <= product_close;
    sum_close_prev <= product_close_prev;
  end

  // Lane enables
  assign accumulate_enable = sum_valid | !rst_n;
  assign start_sum = sum_mul;

  // A closing MUL loads the holding row at the same edge at which it loads
  // the accumulators, so the row takes the old sum.
  assign capture_enable = (sum_valid & sum_close_prev) | close_valid | !rst_n;

endmodule
