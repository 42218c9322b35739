// Partition readout register: holding row, accumulator slice or zero

module pim_readout_register (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          select,
  input  logic          source_acc,
  input  logic [1:0]    slice,
  input  logic [1023:0] accumulators,
  input  logic [255:0]  holding_row,
  output logic [255:0]  ro_data
);

  logic [255:0] selected;

  // Slice s is accumulators 8s to 8s+7, which lie side by side.
  assign selected = source_acc ? accumulators[256 * slice +: 256] : holding_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_data <= '0;
    end else if (select) begin
      ro_data <= selected;
    end else begin
      ro_data <= '0;
    end
  end

endmodule
