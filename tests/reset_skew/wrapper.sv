// Ring stop, ring target and the resets behind them, wired as in pim_channel
// The synchronizer modules come in as macros, so that one wrapper serves every copy.
module reset_skew_top (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       scan_en,

  input  logic       ring_in_valid,
  input  logic       ring_in_resp,
  input  logic [3:0] ring_in_hop,
  input  logic       ring_in_write,
  input  logic       ring_in_refused,
  input  logic [6:0] ring_in_addr,
  input  logic [7:0] ring_in_data,

  output logic       ring_out_valid,
  output logic       ring_out_resp,
  output logic [3:0] ring_out_hop,
  output logic       ring_out_write,
  output logic       ring_out_refused,
  output logic [6:0] ring_out_addr,
  output logic [7:0] ring_out_data,

  input  logic [7:0] read_value,
  output logic       ring_access,
  output logic       held_write,
  output logic [6:0] held_addr,
  output logic [7:0] held_data
);

  logic core_reset_sync_n;
  logic pair_rst_n;
  logic core_rst_n;
  logic ring_rst_sync_n;
  logic ring_core_rst_n;
  logic ring_req;
  logic ring_ack;
  logic [7:0] ring_read_data;

  // core reset pipeline
  `CORE_RESET_SYNC u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_n_out (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    pair_rst_n <= core_reset_sync_n;
    core_rst_n <= pair_rst_n;
  end

  // ring-domain synchronizers
  `RING_RESET_SYNC u_ring_reset_sync (
    .clk       (ring_clk),
    .arst_n    (ring_rst_n),
    .rst_n_out (ring_rst_sync_n)
  );

  `RING_CORE_RESET_SYNC u_ring_core_reset_sync (
    .clk       (ring_clk),
    .arst_n    (rst_n),
    .rst_n_out (ring_core_rst_n)
  );

  pim_ring_stop u_ring_stop (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_sync_n),
    .core_rst_n       (ring_core_rst_n),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_resp     (ring_in_resp),
    .ring_in_hop      (ring_in_hop),
    .ring_in_write    (ring_in_write),
    .ring_in_refused  (ring_in_refused),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_resp    (ring_out_resp),
    .ring_out_hop     (ring_out_hop),
    .ring_out_write   (ring_out_write),
    .ring_out_refused (ring_out_refused),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .req              (ring_req),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_data        (held_data),
    .ack              (ring_ack),
    .core_read_data   (ring_read_data)
  );

  pim_ring_target u_ring_target (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req        (ring_req),
    .read_value (read_value),
    .access     (ring_access),
    .ack        (ring_ack),
    .read_data  (ring_read_data)
  );

endmodule
