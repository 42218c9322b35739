// Reset synchronizer: asynchronous assert, release after two edges
module pim_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_out
);

  logic meta;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      meta <= 1'b1;
      rst_n_out <= meta;
    end
  end

endmodule
