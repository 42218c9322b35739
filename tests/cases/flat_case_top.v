// Top of the flat timing tests: two partition copies in a row between two registers
module flat_case_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire captured;
  wire middle;
  wire returned;

  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(clk), .D(data_in), .QN(captured));
  flat_case_part \gen_part[0].u_part  (.clk(clk), .data_in(captured), .data_out(middle));
  flat_case_part \gen_part[1].u_part  (.clk(clk), .data_in(middle), .data_out(returned));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk), .D(returned), .QN(data_out));
endmodule
