// Accumulator to INT8: arithmetic right shift, round half up, saturate.
// The shift comes first and the rounding bit is added to the low byte only,
// which keeps a 32-bit carry chain off the path. The rounding bit is the last
// bit shifted out, taken from one extra bit below the accumulator, so it is
// zero for a shift of 0.

module pim_requantizer (
  input  logic [31:0] accumulator,
  input  logic [4:0]  shift,
  output logic [7:0]  result
);

  logic [32:0] shifted;
  logic [31:0] quotient;
  logic        round_bit;
  logic [7:0]  rounded;
  logic        saturate_high;
  logic        saturate_low;

  assign shifted = $unsigned($signed({accumulator, 1'b0}) >>> shift);
  assign quotient = shifted[32:1];
  assign round_bit = shifted[0];

  assign rounded = quotient[7:0] + {7'd0, round_bit};

  // Range check
  // A positive in-range quotient has bit 7 clear, so a carry into bit 7 of
  // the rounded byte means 127 was rounded up.
  assign saturate_high = !quotient[31] & ((quotient[30:7] != '0) | rounded[7]);
  assign saturate_low = quotient[31] & (quotient[30:7] != '1);

  always_comb begin
    if (saturate_high) begin
      result = 8'h7f;
    end else if (saturate_low) begin
      result = 8'h80;
    end else begin
      result = rounded;
    end
  end

endmodule
