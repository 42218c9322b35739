// Clock gate kept as a cell through synthesis
(* blackbox *)
module pim_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
endmodule
