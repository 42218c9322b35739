// Partition of the flat timing tests: one register stage behind an inverter
module flat_case_part (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire stage;
  wire stage_n;

  DFFHQNx1_ASAP7_75t_R reg_a (.CLK(clk), .D(data_in), .QN(stage));
  INVx1_ASAP7_75t_R inv_0 (.A(stage), .Y(stage_n));
  DFFHQNx1_ASAP7_75t_R reg_b (.CLK(clk), .D(stage_n), .QN(data_out));
endmodule
