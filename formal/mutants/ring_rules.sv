// Clocks and resets of pim_channel as the interface specification gives
// them, around the miter of the golden and the mutated ring path, and the
// comparison with its helper invariants
module ring_rules #(
  parameter CLK_PERIOD_PS = 938,
  parameter RING_PERIOD_PS = 10000
) (
  input clk,
  input ring_clk,
  input rst_n,
  input ring_rst_n
);

  wire        golden_valid, golden_resp, golden_write, golden_refused;
  wire        mutant_valid, mutant_resp, mutant_write, mutant_refused;
  wire [3:0]  golden_hop, mutant_hop;
  wire [6:0]  golden_addr, mutant_addr;
  wire [7:0]  golden_data, mutant_data;
  wire        golden_pair_rst_n, golden_core_rst_n, golden_access, golden_held_write;
  wire        mutant_pair_rst_n, mutant_core_rst_n, mutant_access, mutant_held_write;
  wire [6:0]  golden_held_addr, mutant_held_addr;
  wire [7:0]  golden_held_data, mutant_held_data;

  // registers inside each copy, for the helper invariants
  wire [1:0]  golden_state, mutant_state;
  wire        golden_cancelled, mutant_cancelled;
  wire        golden_ack_meta, mutant_ack_meta;
  wire        golden_ack_seen, mutant_ack_seen;
  wire        golden_gate_latch, mutant_gate_latch;
  wire        golden_ack, mutant_ack;
  wire [7:0]  golden_read_data, mutant_read_data;

  // Inputs other than clocks and resets stay open and become free. Scan
  // enable is held low, as in every equivalence check of the block, because
  // the RTL has no scan chains.
  miter u_miter (
    .in_clk              (clk),
    .in_ring_clk         (ring_clk),
    .in_rst_n            (rst_n),
    .in_ring_rst_n       (ring_rst_n),
    .in_scan_en          (1'b0),
    .gold_ring_out_valid   (golden_valid),
    .gold_ring_out_resp    (golden_resp),
    .gold_ring_out_hop     (golden_hop),
    .gold_ring_out_write   (golden_write),
    .gold_ring_out_refused (golden_refused),
    .gold_ring_out_addr    (golden_addr),
    .gold_ring_out_data    (golden_data),
    .gold_pair_rst_n       (golden_pair_rst_n),
    .gold_core_rst_n       (golden_core_rst_n),
    .gold_ring_access      (golden_access),
    .gold_held_write       (golden_held_write),
    .gold_held_addr        (golden_held_addr),
    .gold_held_data        (golden_held_data),
    .gate_ring_out_valid   (mutant_valid),
    .gate_ring_out_resp    (mutant_resp),
    .gate_ring_out_hop     (mutant_hop),
    .gate_ring_out_write   (mutant_write),
    .gate_ring_out_refused (mutant_refused),
    .gate_ring_out_addr    (mutant_addr),
    .gate_ring_out_data    (mutant_data),
    .gate_pair_rst_n       (mutant_pair_rst_n),
    .gate_core_rst_n       (mutant_core_rst_n),
    .gate_ring_access      (mutant_access),
    .gate_held_write       (mutant_held_write),
    .gate_held_addr        (mutant_held_addr),
    .gate_held_data        (mutant_held_data),
    .\gold.u_ring_stop.state                         (golden_state),
    .\gate.u_ring_stop.state                         (mutant_state),
    .\gold.u_ring_stop.cancelled                     (golden_cancelled),
    .\gate.u_ring_stop.cancelled                     (mutant_cancelled),
    .\gold.u_ring_stop.u_ack_sync.meta               (golden_ack_meta),
    .\gate.u_ring_stop.u_ack_sync.meta               (mutant_ack_meta),
    .\gold.u_ring_stop.ack_seen                      (golden_ack_seen),
    .\gate.u_ring_stop.ack_seen                      (mutant_ack_seen),
    .\gold.u_ring_stop.u_held_gate.u_icg.enable_latch (golden_gate_latch),
    .\gate.u_ring_stop.u_held_gate.u_icg.enable_latch (mutant_gate_latch),
    .\gold.u_ring_target.ack                         (golden_ack),
    .\gate.u_ring_target.ack                         (mutant_ack),
    .\gold.u_ring_target.read_data                   (golden_read_data),
    .\gate.u_ring_target.read_data                   (mutant_read_data)
  );

  // One step is half a clk period. A ring_clk level lasts RING_LEVEL_STEPS
  // or one step more, in any order, so ring_clk has any phase and may drift
  // against clk. At 0.938 ns that is 10 or 11 steps of 0.469 ns (4.69 to
  // 5.16 ns against 5 ns), and at 0.833 ns 12 or 13 steps of 0.4165 ns
  // (5.00 to 5.41 ns).
  localparam [4:0] RING_LEVEL_STEPS = RING_PERIOD_PS / CLK_PERIOD_PS;

  // Reset minimums in steps, rounded down. The 40 ns of four ring_clk
  // periods give 85 steps at 0.938 ns and 96 at 0.833 ns, and rst_n also
  // needs 48 clk cycles (96 steps).
  localparam RING_RESET_LIMIT = 8 * RING_PERIOD_PS / CLK_PERIOD_PS;
  localparam CORE_RESET_LIMIT = RING_RESET_LIMIT > 96 ? RING_RESET_LIMIT : 96;
  localparam [6:0] RING_RESET_STEPS = RING_RESET_LIMIT;
  localparam [6:0] CORE_RESET_STEPS = CORE_RESET_LIMIT;

  if (RING_PERIOD_PS / CLK_PERIOD_PS > 30 || CORE_RESET_LIMIT > 127) begin : period_check
    $error("ring_rules: clk period too short for the step counters");
  end

  reg       clk_past;
  reg       ring_clk_past;
  reg       rst_n_past;
  reg       ring_rst_n_past;
  reg [4:0] ring_level_steps;
  reg       power_up = 1'b1;
  reg [6:0] rst_low_steps = 7'd0;
  reg [6:0] ring_rst_low_steps = 7'd0;
  reg       core_reset_seen = 1'b0;
  reg [1:0] ring_reset_edges = 2'd0;

  always @($global_clock) begin
    power_up <= 1'b0;
    clk_past <= clk;
    ring_clk_past <= ring_clk;
    rst_n_past <= rst_n;
    ring_rst_n_past <= ring_rst_n;
    ring_level_steps <= (ring_clk != ring_clk_past) ? 5'd1 : ring_level_steps + 5'd1;
    rst_low_steps <= rst_n ? 7'd0 : (rst_low_steps == CORE_RESET_STEPS ? CORE_RESET_STEPS : rst_low_steps + 7'd1);
    ring_rst_low_steps <= ring_rst_n ? 7'd0 : (ring_rst_low_steps == CORE_RESET_STEPS ? CORE_RESET_STEPS : ring_rst_low_steps + 7'd1);
    if (!power_up && clk && !clk_past && !golden_core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
    if (!power_up && ring_clk && !ring_clk_past && !ring_rst_n && ring_reset_edges != 2'd2) begin
      ring_reset_edges <= ring_reset_edges + 2'd1;
    end
  end

  // clocks
  always @* begin
    assume (clk != clk_past);
    if (power_up) begin
      assume (ring_level_steps >= 5'd1 && ring_level_steps <= RING_LEVEL_STEPS);
    end else if (ring_clk != ring_clk_past) begin
      assume (ring_level_steps >= RING_LEVEL_STEPS);
    end else begin
      assume (ring_level_steps <= RING_LEVEL_STEPS);
    end
  end

  // Both resets are asserted at power-up and stay low for at least their
  // minimum, at power-up and at every later assertion.
  always @* begin
    if (power_up) begin
      assume (!rst_n && !ring_rst_n);
    end
    if (rst_n && !rst_n_past) begin
      assume (rst_low_steps >= CORE_RESET_STEPS);
    end
    if (ring_rst_n && !ring_rst_n_past) begin
      assume (ring_rst_low_steps >= RING_RESET_STEPS);
    end
  end

  // Outputs are compared once the power-up reset has reached every register
  // of the cut: core_rst_n low at a clk edge, and two ring_clk edges with
  // ring_rst_n low, the first of which may come before its synchronizer
  // has cleared. The register file reads the held request fields only in a
  // cycle with ring_access, so they are compared in those cycles alone.
  wire ring_equal = {golden_valid, golden_resp, golden_hop, golden_write, golden_refused, golden_addr, golden_data}
                 == {mutant_valid, mutant_resp, mutant_hop, mutant_write, mutant_refused, mutant_addr, mutant_data};
  wire core_equal = {golden_pair_rst_n, golden_core_rst_n, golden_access}
                 == {mutant_pair_rst_n, mutant_core_rst_n, mutant_access};
  wire held_equal = {golden_held_write, golden_held_addr, golden_held_data}
                 == {mutant_held_write, mutant_held_addr, mutant_held_data};

  wire started = core_reset_seen && ring_reset_edges == 2'd2;

  // Helper invariants. The registers without a reset (read data, cancelled
  // and the clock gate's latch) power up apart in the two copies, so each is
  // claimed equal only once it has been written after the start. The held
  // fields are left to the comparison, so that a mutant of them fails there.
  reg        latch_written = 1'b0;
  reg        request_seen = 1'b0;
  reg        access_past;
  reg        read_loaded = 1'b0;
  wire       read_loaded_now = read_loaded || (started && clk && !clk_past && access_past);

  always @($global_clock) begin
    access_past <= golden_access;
    if (started && !ring_clk) begin
      latch_written <= 1'b1;
    end
    if (started && golden_state != 2'd0) begin
      request_seen <= 1'b1;
    end
    read_loaded <= read_loaded_now;
  end

  wire copies_equal = golden_state == mutant_state
                   && golden_ack_meta == mutant_ack_meta
                   && golden_ack_seen == mutant_ack_seen
                   && golden_ack == mutant_ack
                   && (golden_gate_latch == mutant_gate_latch || !(latch_written || !ring_clk))
                   && (golden_cancelled == mutant_cancelled || !(request_seen || golden_state != 2'd0))
                   && (golden_read_data == mutant_read_data || !read_loaded_now);
  wire acknowledge_loaded = read_loaded_now
                         || !(golden_ack || golden_ack_meta || golden_ack_seen || (golden_state == 2'd3 && !golden_cancelled));

  // The helpers share one assertion with the outputs, because the prover
  // takes each assertion as a separate property and a helper only shortens
  // the proof of the property that it is part of.
  always @* begin
    if (started) begin
      assert (ring_equal && core_equal && (held_equal || !golden_access) && copies_equal && acknowledge_loaded);
    end
  end

endmodule
