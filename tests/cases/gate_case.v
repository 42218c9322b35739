// Small block for the placement gate's tests: two operand macros between two rows of registers
module gate_case (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input [7:0] data_in;
  output [7:0] data_out;

  wire [7:0] captured;
  wire [63:0] read_west;
  wire [63:0] read_east;
  wire [7:0] held;

  DFFHQNx1_ASAP7_75t_R in_reg_0 (.CLK(clk), .D(data_in[0]), .QN(captured[0]));
  DFFHQNx1_ASAP7_75t_R in_reg_1 (.CLK(clk), .D(data_in[1]), .QN(captured[1]));
  DFFHQNx1_ASAP7_75t_R in_reg_2 (.CLK(clk), .D(data_in[2]), .QN(captured[2]));
  DFFHQNx1_ASAP7_75t_R in_reg_3 (.CLK(clk), .D(data_in[3]), .QN(captured[3]));
  DFFHQNx1_ASAP7_75t_R in_reg_4 (.CLK(clk), .D(data_in[4]), .QN(captured[4]));
  DFFHQNx1_ASAP7_75t_R in_reg_5 (.CLK(clk), .D(data_in[5]), .QN(captured[5]));
  DFFHQNx1_ASAP7_75t_R in_reg_6 (.CLK(clk), .D(data_in[6]), .QN(captured[6]));
  DFFHQNx1_ASAP7_75t_R in_reg_7 (.CLK(clk), .D(data_in[7]), .QN(captured[7]));

  fakeram7_128x64 u_ram_west (.clk(clk), .ce_in(captured[0]), .we_in(captured[1]),
    .addr_in({captured[6], captured[5], captured[4], captured[3], captured[2], captured[1], captured[0]}),
    .wd_in({8{captured}}),
    .rd_out(read_west));

  fakeram7_128x64 u_ram_east (.clk(clk), .ce_in(captured[0]), .we_in(captured[1]),
    .addr_in({captured[6], captured[5], captured[4], captured[3], captured[2], captured[1], captured[0]}),
    .wd_in({8{captured}}),
    .rd_out(read_east));

  AND2x2_ASAP7_75t_R merge_0 (.A(read_west[0]), .B(read_east[0]), .Y(held[0]));
  AND2x2_ASAP7_75t_R merge_1 (.A(read_west[1]), .B(read_east[1]), .Y(held[1]));
  AND2x2_ASAP7_75t_R merge_2 (.A(read_west[2]), .B(read_east[2]), .Y(held[2]));
  AND2x2_ASAP7_75t_R merge_3 (.A(read_west[3]), .B(read_east[3]), .Y(held[3]));
  AND2x2_ASAP7_75t_R merge_4 (.A(read_west[4]), .B(read_east[4]), .Y(held[4]));
  AND2x2_ASAP7_75t_R merge_5 (.A(read_west[5]), .B(read_east[5]), .Y(held[5]));
  AND2x2_ASAP7_75t_R merge_6 (.A(read_west[6]), .B(read_east[6]), .Y(held[6]));
  AND2x2_ASAP7_75t_R merge_7 (.A(read_west[7]), .B(read_east[7]), .Y(held[7]));

  DFFHQNx1_ASAP7_75t_R out_reg_0 (.CLK(clk), .D(held[0]), .QN(data_out[0]));
  DFFHQNx1_ASAP7_75t_R out_reg_1 (.CLK(clk), .D(held[1]), .QN(data_out[1]));
  DFFHQNx1_ASAP7_75t_R out_reg_2 (.CLK(clk), .D(held[2]), .QN(data_out[2]));
  DFFHQNx1_ASAP7_75t_R out_reg_3 (.CLK(clk), .D(held[3]), .QN(data_out[3]));
  DFFHQNx1_ASAP7_75t_R out_reg_4 (.CLK(clk), .D(held[4]), .QN(data_out[4]));
  DFFHQNx1_ASAP7_75t_R out_reg_5 (.CLK(clk), .D(held[5]), .QN(data_out[5]));
  DFFHQNx1_ASAP7_75t_R out_reg_6 (.CLK(clk), .D(held[6]), .QN(data_out[6]));
  DFFHQNx1_ASAP7_75t_R out_reg_7 (.CLK(clk), .D(held[7]), .QN(data_out[7]));
endmodule
