// Core side of the ring handshake: one register access per request
module pim_ring_target (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       req,
  input  logic [7:0] read_value,

  output logic       access,
  output logic       ack,
  output logic [7:0] read_data
);

  logic req_seen;

  pim_sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign access = req_seen & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_seen;
    end
  end

  // held read data, no reset so that a reset keeps an acknowledged word whole
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
