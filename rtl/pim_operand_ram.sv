// One 64-row slice of the operand buffer on a 128x64 macro

module pim_operand_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Rows 64 to 127 of the macro are left unused.
  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in ({1'b0, address}),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
