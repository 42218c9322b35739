// Readout request register and the merge of the partitions' readout buses
module pim_readout (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                rd_valid,
  input  logic [2:0]          rd_part,
  input  logic                rd_acc,
  input  logic [1:0]          rd_slice,

  output logic [7:0]          ro_sel,
  output logic                ro_acc,
  output logic [1:0]          ro_slice,

  input  logic [7:0][255:0]   ro_data,

  output logic                gdb_rd_valid,
  output logic [255:0]        gdb_rd_data
);

  logic [4:0]   valid_delay;
  logic [255:0] west_data;
  logic [255:0] east_data;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ro_sel <= '0;
    end else begin
      ro_sel <= rd_valid ? 8'(1) << rd_part : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    ro_acc <= rd_acc;
    ro_slice <= rd_slice;
  end

  // valid follows the request through the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
      gdb_rd_valid <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[3:0], rd_valid};
      gdb_rd_valid <= valid_delay[4];
    end
  end

  // merge: unselected partitions drive zero
  always_ff @(posedge clk) begin
    west_data <= ro_data[0] | ro_data[1] | ro_data[2] | ro_data[3];
    east_data <= ro_data[4] | ro_data[5] | ro_data[6] | ro_data[7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gdb_rd_data <= '0;
    end else begin
      gdb_rd_data <= west_data | east_data;
    end
  end

endmodule
