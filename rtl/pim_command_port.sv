// Port registers for the command port and the global data bus write
module pim_command_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cmd_mrw_valid,
  input  logic [6:0]   cmd_mrw_addr,
  input  logic [7:0]   cmd_mrw_data,
  input  logic         cmd_step,
  input  logic         cmd_rd_valid,
  input  logic [2:0]   cmd_rd_part,
  input  logic         cmd_rd_acc,
  input  logic [1:0]   cmd_rd_slice,
  input  logic         gdb_wr_valid,
  input  logic [255:0] gdb_wr_data,
  input  logic [2:0]   gdb_wr_part,
  input  logic [5:0]   gdb_wr_row,
  input  logic         gdb_wr_chop,
  input  logic         gdb_wr_bus_half,
  input  logic         gdb_wr_row_half,

  // keep the accepted full write for its second half
  input  logic         wr_hold,

  output logic         mrw_valid,
  output logic [6:0]   mrw_addr,
  output logic [7:0]   mrw_data,
  output logic         step,
  output logic         rd_valid,
  output logic [2:0]   rd_part,
  output logic         rd_acc,
  output logic [1:0]   rd_slice,
  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [2:0]   wr_part,
  output logic [5:0]   wr_row,
  output logic         wr_chop,
  output logic         wr_bus_half,
  output logic         wr_row_half
);

  logic wr_clk;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrw_valid <= 1'b0;
      step <= 1'b0;
      rd_valid <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      mrw_valid <= cmd_mrw_valid;
      step <= cmd_step;
      rd_valid <= cmd_rd_valid;
      wr_valid <= gdb_wr_valid;
    end
  end

  // command fields
  always_ff @(posedge clk) begin
    mrw_addr <= cmd_mrw_addr;
    mrw_data <= cmd_mrw_data;
    rd_part <= cmd_rd_part;
    rd_acc <= cmd_rd_acc;
    rd_slice <= cmd_rd_slice;
  end

  // write fields, loaded only with a write
  pim_clock_gate u_wr_gate (
    .clk         (clk),
    .enable      (gdb_wr_valid & ~wr_hold),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_data <= gdb_wr_data;
    wr_part <= gdb_wr_part;
    wr_row <= gdb_wr_row;
    wr_chop <= gdb_wr_chop;
    wr_bus_half <= gdb_wr_bus_half;
    wr_row_half <= gdb_wr_row_half;
  end

endmodule
