// Burst-chop aligner: turns an accepted operand write into half-row writes.
// A chopped write takes the addressed bus half to the addressed row half.
// A full write becomes two half-row writes in consecutive cycles, row half 0
// first, while the port register holds the write for its second half.
module pim_aligner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         idle,
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic [2:0]   wr_part,
  input  logic [5:0]   wr_row,
  input  logic         wr_chop,
  input  logic         wr_bus_half,
  input  logic         wr_row_half,

  output logic         accepted,
  output logic         wr_hold,
  output logic         opw_drop,
  output logic         wr_busy,

  output logic         half_valid,
  output logic [7:0]   half_sel,
  output logic [5:0]   half_row,
  output logic         half_upper,
  output logic [127:0] half_data
);

  logic second_half;
  logic half_load;
  logic bus_upper;
  logic half_clk;

  assign accepted = wr_valid & idle & ~second_half;
  assign wr_hold = accepted & ~wr_chop;
  assign opw_drop = wr_valid & ~idle;
  assign wr_busy = wr_valid & second_half;
  assign half_load = accepted | second_half;
  assign half_valid = |half_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      half_sel <= '0;
    end else begin
      second_half <= wr_hold;
      half_sel <= half_load ? 8'(1) << wr_part : 8'd0;
    end
  end

  // half-row register
  assign bus_upper = second_half | (wr_chop & wr_bus_half);

  pim_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_load),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_row <= wr_row;
    half_upper <= second_half | (wr_chop & wr_row_half);
    half_data <= bus_upper ? wr_data[255:128] : wr_data[127:0];
  end

endmodule
