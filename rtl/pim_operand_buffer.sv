// Operand buffer of 64 rows of 256 bits on four 128x64 macros.
// Macro m holds bytes 8m to 8m+7 of every row, so row half 0 lives in macros
// 0 and 1 and half 1 in macros 2 and 3. A read addresses all four, while a
// half-row write enables only the two macros of its half and wins over a
// read in the same cycle. The operand register beside each macro takes its
// word in the cycle after the address.

module pim_operand_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic         write_half,
  input  logic [5:0]   row,
  input  logic [127:0] write_data,
  input  logic         column_valid,
  output logic [255:0] operand_row
);

  for (genvar m = 0; m < 4; m++) begin : gen_macro
    logic        macro_write;
    logic [63:0] read_word;
    logic        operand_clk;
    logic [63:0] operand_word;

    assign macro_write = write & (write_half == m[1]);

    pim_operand_ram u_ram (
      .clk        (clk),
      .enable     (read | macro_write),
      .write      (macro_write),
      .address    (row),
      .write_data (write_data[64 * (m % 2) +: 64]),
      .read_data  (read_word)
    );

    // Operand register
    pim_clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (column_valid),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand_word <= read_word;
    end

    assign operand_row[64 * m +: 64] = operand_word;
  end

endmodule
