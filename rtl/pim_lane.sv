// One MAC lane: byte slice i of the read port, write-back port and rows.
// The signed 8x8 product is split over two stages as the column byte times
// the low (unsigned) and high (signed) nibbles of the operand byte, then
// summed. The accumulator adds the product, or loads it on a MUL, and the
// requantized sum goes to the holding byte, which a write-back copies to the
// port register.

module pim_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        column_valid,
  input  logic        partial_valid,
  input  logic        product_valid,
  input  logic        accumulate_enable,
  input  logic        start_sum,
  input  logic        capture_enable,
  input  logic        write_back_enable,
  input  logic [4:0]  shift,

  input  logic [7:0]  read_byte,
  input  logic [7:0]  operand_byte,
  output logic [7:0]  write_back_byte,
  output logic [31:0] accumulator,
  output logic [7:0]  holding_byte
);

  logic        column_clk;
  logic        partial_clk;
  logic        product_clk;
  logic        accumulate_clk;
  logic        capture_clk;
  logic        write_back_clk;

  logic [7:0]  column_byte;
  logic [4:0]  low_nibble;
  logic [3:0]  high_nibble;
  logic [11:0] partial_low;
  logic [11:0] partial_high;
  logic [15:0] product;
  logic [31:0] product_extended;
  logic [7:0]  requantized;

  // Read port register
  pim_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_byte <= read_byte;
  end

  // Partial products
  pim_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  assign low_nibble = {1'b0, operand_byte[3:0]};
  assign high_nibble = operand_byte[7:4];

  always_ff @(posedge partial_clk) begin
    partial_low <= 12'($signed(column_byte) * $signed(low_nibble));
    partial_high <= 12'($signed(column_byte) * $signed(high_nibble));
  end

  // Product
  pim_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= {partial_high, 4'b0000} + {{4{partial_low[11]}}, partial_low};
  end

  // Accumulator
  assign product_extended = {{16{product[15]}}, product};

  pim_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (start_sum) begin
      accumulator <= product_extended;
    end else begin
      accumulator <= accumulator + product_extended;
    end
  end

  // Holding byte
  pim_requantizer u_requantizer (
    .accumulator (accumulator),
    .shift       (shift),
    .result      (requantized)
  );

  pim_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      holding_byte <= '0;
    end else begin
      holding_byte <= requantized;
    end
  end

  // Write-back port register
  pim_clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      (write_back_enable),
    .test_enable (scan_en),
    .gated_clk   (write_back_clk)
  );

  always_ff @(posedge write_back_clk) begin
    if (!rst_n) begin
      write_back_byte <= '0;
    end else begin
      write_back_byte <= holding_byte;
    end
  end

endmodule
