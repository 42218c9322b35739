// Register-ring stop, clocked by ring_clk.
// Frames pass through an input and an output register. A request whose hop
// count has run out is for this stop: it is refused at once while the core is
// in reset or the stop is busy, else handed to the core through a four-phase
// request and acknowledge handshake, and answered once that handshake is idle.
module pim_ring_stop (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,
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

  output logic       req,
  output logic       held_write,
  output logic [6:0] held_addr,
  output logic [7:0] held_data,
  input  logic       ack,
  input  logic [7:0] core_read_data
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    REQUEST = 2'd1,
    CANCEL  = 2'd2,
    ACKED   = 2'd3
  } stop_state_t;

  stop_state_t state;
  logic        cancelled;
  logic        ack_seen;
  logic        held_clk;

  logic        in_valid;
  logic        in_resp;
  logic [3:0]  in_hop;
  logic        in_write;
  logic        in_refused;
  logic [6:0]  in_addr;
  logic [7:0]  in_data;

  logic        for_stop;
  logic        forward;
  logic        refuse;
  logic        take;
  logic        send;
  logic        out_load;

  // input register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_resp <= ring_in_resp;
    in_hop <= ring_in_hop;
    in_write <= ring_in_write;
    in_refused <= ring_in_refused;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // frame decisions
  assign for_stop = in_valid & ~in_resp & (in_hop == 4'd0);
  assign forward = in_valid & ~for_stop;
  assign refuse = for_stop & (~core_rst_n | (state != IDLE));
  assign take = for_stop & ~refuse;
  assign send = (state == ACKED) & ~ack_seen & ~forward & ~refuse;
  assign out_load = forward | refuse | send;

  // handshake
  pim_sync_2ff u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  // A core reset can clear the acknowledge while it is still in the
  // synchronizer, so a cancelled transfer waits one extra cycle in CANCEL
  // before it watches the acknowledge fall.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            state <= ACKED;
          end else if (!core_rst_n) begin
            state <= CANCEL;
          end
        end
        CANCEL: begin
          state <= ACKED;
        end
        default: begin
          if (send) begin
            state <= IDLE;
          end
        end
      endcase
      req <= take | ((state == REQUEST) & ~ack_seen & core_rst_n);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      cancelled <= 1'b0;
    end else if (state == REQUEST && !ack_seen && !core_rst_n) begin
      cancelled <= 1'b1;
    end
  end

  // held request fields
  pim_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= in_write;
    held_addr <= in_addr;
    held_data <= in_data;
  end

  // output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_resp <= 1'b0;
      ring_out_hop <= '0;
      ring_out_write <= 1'b0;
      ring_out_refused <= 1'b0;
      ring_out_addr <= '0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= out_load;
      if (forward) begin
        ring_out_resp <= in_resp;
        ring_out_hop <= in_resp ? in_hop : in_hop - 4'd1;
        ring_out_write <= in_write;
        ring_out_refused <= in_refused;
        ring_out_addr <= in_addr;
        ring_out_data <= in_data;
      end else if (refuse) begin
        ring_out_resp <= 1'b1;
        ring_out_hop <= 4'd0;
        ring_out_write <= in_write;
        ring_out_refused <= 1'b1;
        ring_out_addr <= in_addr;
        ring_out_data <= 8'd0;
      end else if (send) begin
        ring_out_resp <= 1'b1;
        ring_out_hop <= 4'd0;
        ring_out_write <= held_write;
        ring_out_refused <= cancelled;
        ring_out_addr <= held_addr;
        ring_out_data <= cancelled ? 8'd0 : held_write ? held_data : core_read_data;
      end
    end
  end

endmodule
