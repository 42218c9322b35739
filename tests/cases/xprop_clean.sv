// Stand-in with pim_channel's ports and every output reset, for the four-state check's test

module pim_channel (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          ring_rst_n,
  input  logic          cmd_mrw_valid,
  input  logic [6:0]    cmd_mrw_addr,
  input  logic [7:0]    cmd_mrw_data,
  input  logic          cmd_step,
  input  logic          cmd_rd_valid,
  input  logic [2:0]    cmd_rd_part,
  input  logic          cmd_rd_acc,
  input  logic [1:0]    cmd_rd_slice,
  input  logic          gdb_wr_valid,
  input  logic [255:0]  gdb_wr_data,
  input  logic [2:0]    gdb_wr_part,
  input  logic [5:0]    gdb_wr_row,
  input  logic          gdb_wr_chop,
  input  logic          gdb_wr_bus_half,
  input  logic          gdb_wr_row_half,
  output logic          gdb_rd_valid,
  output logic [255:0]  gdb_rd_data,
  input  logic [2047:0] bank_rd_data,
  output logic [2047:0] bank_wb_data,
  input  logic          ring_in_valid,
  input  logic          ring_in_resp,
  input  logic [3:0]    ring_in_hop,
  input  logic          ring_in_write,
  input  logic          ring_in_refused,
  input  logic [6:0]    ring_in_addr,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_resp,
  output logic [3:0]    ring_out_hop,
  output logic          ring_out_write,
  output logic          ring_out_refused,
  output logic [6:0]    ring_out_addr,
  output logic [7:0]    ring_out_data,
  input  logic          scan_en,
  input  logic [10:0]   scan_in,
  output logic [10:0]   scan_out
);

  logic [1:0] core_sync;
  logic [1:0] ring_sync;

  // Reset synchronizers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync <= '0;
    end else begin
      core_sync <= {core_sync[0], 1'b1};
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync <= '0;
    end else begin
      ring_sync <= {ring_sync[0], 1'b1};
    end
  end

  // Core outputs
  always_ff @(posedge clk) begin
    if (!core_sync[1]) begin
      gdb_rd_valid <= 1'b0;
      gdb_rd_data <= '0;
      bank_wb_data <= '0;
    end else begin
      gdb_rd_valid <= cmd_rd_valid;
      if (cmd_rd_valid) begin
        gdb_rd_data <= gdb_wr_data;
      end
      if (cmd_step) begin
        bank_wb_data <= bank_rd_data;
      end
    end
  end

  // Ring outputs
  always_ff @(posedge ring_clk) begin
    if (!ring_sync[1]) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_hop <= '0;
      ring_out_write <= 1'b0;
      ring_out_refused <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        ring_out_resp <= ring_in_resp;
        ring_out_hop <= ring_in_hop;
        ring_out_write <= ring_in_write;
        ring_out_refused <= ring_in_refused;
        ring_out_addr <= ring_in_addr;
        ring_out_data <= ring_in_data;
      end
    end
  end

  assign scan_out = '0;

endmodule
