// One copy of the spine broadcast register, driving four partitions
module pim_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [1:0]   issue_op,
  input  logic         issue_close,
  input  logic         issue_close_prev,
  input  logic [5:0]   issue_row,

  input  logic         half_valid,
  input  logic [3:0]   half_sel,
  input  logic [5:0]   half_row,
  input  logic         half_upper,
  input  logic [127:0] half_data,

  input  logic [3:0]   ro_sel,
  input  logic         ro_acc,
  input  logic [1:0]   ro_slice,
  input  logic [4:0]   shift,

  output logic         bc_op_valid,
  output logic [1:0]   bc_op,
  output logic         bc_close,
  output logic         bc_close_prev,
  output logic [5:0]   bc_row,
  output logic         bc_wr_valid,
  output logic         bc_wr_half,
  output logic [127:0] bc_wr_data,
  output logic         bc_ro_acc,
  output logic [1:0]   bc_ro_slice,
  output logic [4:0]   bc_shift,
  output logic [3:0]   sel_wr,
  output logic [3:0]   sel_ro
);

  logic data_clk;

  // valid bits and selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_op_valid <= 1'b0;
      bc_wr_valid <= 1'b0;
      sel_wr <= '0;
      sel_ro <= '0;
    end else begin
      bc_op_valid <= issue_valid;
      bc_wr_valid <= half_valid;
      sel_wr <= half_sel;
      sel_ro <= ro_sel;
    end
  end

  // micro-op and readout fields
  // A micro-op and a half-row write never share a cycle here, because a start
  // is refused for three cycles after an accepted operand write.
  always_ff @(posedge clk) begin
    bc_op <= issue_op;
    bc_close <= issue_close;
    bc_close_prev <= issue_close_prev;
    bc_row <= issue_valid ? issue_row : half_row;
    bc_ro_acc <= ro_acc;
    bc_ro_slice <= ro_slice;
    bc_shift <= shift;
  end

  // half-row write data
  pim_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    bc_wr_half <= half_upper;
    bc_wr_data <= half_data;
  end

endmodule
