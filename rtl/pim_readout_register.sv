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

  logic [255:0] slice_word;
  logic [255:0] selected;

  // Slice s takes accumulators s, s+4, .. s+28, so that field j of every
  // source comes from lanes 4j to 4j+3 and the mux stays local to them.
  for (genvar field = 0; field < 8; field++) begin : gen_field
    assign slice_word[32 * field +: 32] = accumulators[32 * (4 * field + 32'(slice)) +: 32];
  end

  assign selected = source_acc ? slice_word : holding_row;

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
