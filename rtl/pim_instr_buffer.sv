// Instruction packer and the 32-entry program buffer.
// Four INSTR_BYTE writes make one instruction, of which only the low twelve
// bits are stored. The fourth write stores it in entry INSTR_PTR and moves
// the pointer on. Each entry has its own clock gate. The sequencer reads with
// a one-hot entry select, which keeps the read to an AND-OR tree.
module pim_instr_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ptr_write,
  input  logic [4:0]  ptr_value,
  input  logic        byte_write,
  input  logic [7:0]  byte_value,

  input  logic [31:0] pc_select,
  output logic [11:0] instruction,
  output logic [4:0]  instr_ptr
);

  logic [1:0]  byte_count;
  logic [7:0]  low_byte;
  logic [3:0]  high_bits;
  logic        store;
  logic [31:0][11:0] entries;

  assign store = byte_write & (byte_count == 2'd3);

  // pointer and byte count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instr_ptr <= '0;
      byte_count <= '0;
    end else if (ptr_write) begin
      instr_ptr <= ptr_value;
      byte_count <= '0;
    end else if (byte_write) begin
      byte_count <= byte_count + 2'd1;
      if (store) begin
        instr_ptr <= instr_ptr + 5'd1;
      end
    end
  end

  // packer, bytes 2 and 3 are not kept
  always_ff @(posedge clk) begin
    if (byte_write && byte_count == 2'd0) begin
      low_byte <= byte_value;
    end
    if (byte_write && byte_count == 2'd1) begin
      high_bits <= byte_value[3:0];
    end
  end

  // buffer entries
  for (genvar e = 0; e < 32; e++) begin : gen_entry
    logic        entry_clk;
    logic [11:0] entry;

    pim_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && instr_ptr == 5'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {high_bits, low_byte};
    end

    assign entries[e] = entry;
  end

  // read
  always_comb begin
    instruction = '0;
    for (int e = 0; e < 32; e++) begin
      instruction = instruction | (entries[e] & {12{pc_select[e]}});
    end
  end

endmodule
