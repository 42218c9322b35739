// Ring requests against reset falls close to the ring edges, on a netlist with per-flop sampling offsets
`timescale 1ns/1fs

module reset_skew_tb;

  import reset_skew_layout::*;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_RESET_NS = 40.0;
  localparam int  FIRST_WAIT = 22;
  localparam int  FOLLOW_WAIT = 16;
  localparam int  EVENTS_SHOWN = 12;

  // run settings
  real clk_period = 0.938;
  real sweep_ps = 100.0;
  real skew_max_ps = 60.0;
  real window_ps = 3.0;
  int  layouts = 48;
  int  core_trials = 48;
  int  ring_trials = 32;
  int  seed = 1;
  real core_reset_ns;

  logic       clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;

  logic       ring_in_valid = 1'b0;
  logic       ring_in_resp = 1'b0;
  logic [3:0] ring_in_hop = 4'd0;
  logic       ring_in_write = 1'b0;
  logic       ring_in_refused = 1'b0;
  logic [6:0] ring_in_addr = 7'd0;
  logic [7:0] ring_in_data = 8'd0;

  logic       ring_out_valid;
  logic       ring_out_resp;
  logic [3:0] ring_out_hop;
  logic       ring_out_write;
  logic       ring_out_refused;
  logic [6:0] ring_out_addr;
  logic [7:0] ring_out_data;

  logic [7:0] read_value;
  logic       ring_access;
  logic       held_write;
  logic [6:0] held_addr;
  logic [7:0] held_data;

  reset_skew_top dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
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
    .read_value       (read_value),
    .ring_access      (ring_access),
    .held_write       (held_write),
    .held_addr        (held_addr),
    .held_data        (held_data)
  );

  // counts
  int requests = 0;
  int responses = 0;
  int refused = 0;
  int answered = 0;
  int accesses = 0;
  int abandoned = 0;
  int refused_after_access = 0;
  int events = 0;
  int errors [string];
  string kind = "core";
  string kinds [2] = '{"core", "ring"};
  string error_names [8] = '{"double_responses", "lost_responses", "stale_responses", "malformed",
                             "data_without_one_access", "repeated_accesses", "state_splits", "hangs"};

  // register file seen by the ring
  logic [7:0] registers [128];
  assign read_value = registers[held_addr];

  // request in flight
  logic       open = 1'b0;
  logic       request_write;
  logic [6:0] request_addr;
  logic [7:0] request_data;
  logic [7:0] request_read;
  int         request_responses;
  int         request_accesses;
  logic       checking = 1'b0;
  string      trial_name = "start";

  function void fail(string name, string text);
    events++;
    errors[{kind, " ", name}]++;
    if (events <= EVENTS_SHOWN) begin
      $display("RESET_SKEW event %0.3f ns layout %0d %s: %s", $realtime, layout, trial_name, text);
    end
  endfunction

  // clocks
  initial begin
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #0.3;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // accesses by the core
  always @(negedge clk) begin
    if (checking && ring_access === 1'b1) begin
      accesses++;
      if (!open) begin
        fail("data_without_one_access", "access with no request in flight");
      end else begin
        request_accesses++;
        if (request_accesses > 1) begin
          fail("repeated_accesses", "second access for one request");
        end
        if (held_write !== request_write || held_addr !== request_addr ||
            (request_write && held_data !== request_data)) begin
          fail("malformed", $sformatf("access fields %b %h %h, request %b %h %h", held_write, held_addr,
                         held_data, request_write, request_addr, request_data));
        end
        if (request_write) begin
          registers[held_addr] = held_data;
        end else begin
          request_read = registers[held_addr];
        end
      end
    end
  end

  // frames leaving the stop
  always @(negedge ring_clk) begin
    if (checking && ring_out_valid !== 1'b0) begin
      if (ring_out_valid !== 1'b1 || ring_out_resp !== 1'b1 || ring_out_hop !== 4'd0 ||
          $isunknown({ring_out_write, ring_out_refused, ring_out_addr, ring_out_data})) begin
        fail("malformed", $sformatf("malformed frame valid %b resp %b hop %h refused %b", ring_out_valid,
                       ring_out_resp, ring_out_hop, ring_out_refused));
      end else if (!open) begin
        fail("stale_responses", $sformatf("response with no request in flight, addr %h refused %b", ring_out_addr,
                       ring_out_refused));
      end else begin
        responses++;
        request_responses++;
        if (request_responses > 1) begin
          fail("double_responses", $sformatf("response %0d for one request, refused %b", request_responses,
                         ring_out_refused));
        end
        if (ring_out_addr !== request_addr || ring_out_write !== request_write) begin
          fail("malformed", $sformatf("response addr %h write %b for request addr %h write %b", ring_out_addr,
                         ring_out_write, request_addr, request_write));
        end
        if (ring_out_refused) begin
          refused++;
          if (request_accesses > 0) begin
            refused_after_access++;
          end
          if (ring_out_data !== 8'd0) begin
            fail("malformed", "refused response with data");
          end
        end else begin
          answered++;
          if (request_accesses != 1) begin
            fail("data_without_one_access", $sformatf("response with data after %0d accesses", request_accesses));
          end else if (ring_out_data !== (request_write ? request_data : request_read)) begin
            fail("malformed", $sformatf("response data %h, expected %h", ring_out_data,
                           request_write ? request_data : request_read));
          end
        end
      end
    end
  end

  // state register of the stop
  logic [1:0] state_before = 2'd0;
  logic       ack_before = 1'b0;
  logic       ring_reset_before = 1'b0;

  always @(negedge ring_clk) begin
    logic [1:0] state;
    state = dut.\u_ring_stop.state ;
    if (checking && ring_reset_before && ring_rst_n) begin
      case ({state_before, state})
        {2'd0, 2'd2}, {2'd0, 2'd3}, {2'd1, 2'd0}, {2'd2, 2'd0}, {2'd2, 2'd1}, {2'd2, 2'd2},
        {2'd3, 2'd1}, {2'd3, 2'd2}: begin
          fail("state_splits", $sformatf("state %0d to %0d", state_before, state));
        end
        {2'd1, 2'd3}: begin
          if (!ack_before) begin
            fail("state_splits", "state REQUEST to ACKED without the acknowledge");
          end
        end
        default: begin
        end
      endcase
      if ($isunknown(state)) begin
        fail("state_splits", "state unknown");
      end
    end
    state_before = state;
    ack_before = dut.\u_ring_stop.ack_seen ;
    ring_reset_before = ring_rst_n;
  end

  // one request for this stop, driven inside a ring cycle
  task automatic send_request(output realtime cycle_start);
    @(posedge ring_clk);
    cycle_start = $realtime;
    #2.0;
    request_write = $urandom() % 2;
    request_addr = $urandom() % 128;
    request_data = $urandom() % 256;
    request_read = 8'hxx;
    request_responses = 0;
    request_accesses = 0;
    open = 1'b1;
    requests++;
    ring_in_valid = 1'b1;
    ring_in_resp = 1'b0;
    ring_in_hop = 4'd0;
    ring_in_write = request_write;
    ring_in_refused = 1'b0;
    ring_in_addr = request_addr;
    ring_in_data = request_data;
    @(posedge ring_clk);
    #2.0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'd0;
  endtask

  task automatic close_request(input bit may_abandon);
    if (request_responses == 0) begin
      if (may_abandon) begin
        abandoned++;
      end else begin
        fail("lost_responses", "no response");
      end
    end
    open = 1'b0;
  endtask

  // The request after a reset must be taken and answered with data.
  task automatic follow_up();
    realtime start;
    int answered_before;
    answered_before = answered;
    send_request(start);
    repeat (FOLLOW_WAIT) @(posedge ring_clk);
    if (request_responses != 1 || answered != answered_before + 1) begin
      fail("hangs", $sformatf("request after the reset: %0d responses, %0d with data", request_responses,
                     answered - answered_before));
    end
    close_request(1'b0);
  endtask

  // A core reset falls in the sweep before the judging edge (offset 0) or the edge after a take (offset 1).
  task automatic core_trial(int offset, real lead);
    realtime start;
    realtime fall;
    kind = "core";
    trial_name = $sformatf("core reset offset %0d lead %0.1f ps", offset, lead * 1000.0);
    send_request(start);
    fall = start + (2 + offset) * RING_PERIOD - lead;
    fork
      begin
        #(fall - $realtime) rst_n = 1'b0;
        #(core_reset_ns) rst_n = 1'b1;
      end
    join_none
    repeat (FIRST_WAIT - 1) @(posedge ring_clk);
    close_request(1'b0);
    follow_up();
  endtask

  // A ring reset falls in the sweep before one of the eight edges from the judging edge on, so
  // that it also meets the edge at which the response leaves.
  task automatic ring_trial(int offset, real lead);
    realtime start;
    realtime fall;
    kind = "ring";
    trial_name = $sformatf("ring reset offset %0d lead %0.1f ps", offset, lead * 1000.0);
    send_request(start);
    fall = start + (2 + offset) * RING_PERIOD - lead;
    fork
      begin
        #(fall - $realtime) ring_rst_n = 1'b0;
        #(RING_RESET_NS) ring_rst_n = 1'b1;
      end
    join_none
    wait (ring_rst_n == 1'b0);
    wait (ring_rst_n == 1'b1);
    close_request(1'b1);
    repeat (FIRST_WAIT - 6 - offset) @(posedge ring_clk);
    follow_up();
  endtask

  function real lead_draw();
    return sweep_ps / 1000.0 * ($urandom() % 100000) / 100000.0;
  endfunction

  initial begin
    int cycles;
    int total;
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("sweep_ps=%f", sweep_ps));
    void'($value$plusargs("skew_max_ps=%f", skew_max_ps));
    void'($value$plusargs("window_ps=%f", window_ps));
    void'($value$plusargs("layouts=%d", layouts));
    void'($value$plusargs("core_trials=%d", core_trials));
    void'($value$plusargs("ring_trials=%d", ring_trials));
    void'($value$plusargs("seed=%d", seed));
    skew_max_ns = skew_max_ps / 1000.0;
    window_ns = window_ps / 1000.0;
    draw_state = seed;
    void'($urandom(seed));

    // Core reset minimum of the specification: 48 clk cycles and 40 ns, whichever is longer
    cycles = 48;
    while (cycles * clk_period < 40.0) begin
      cycles++;
    end
    core_reset_ns = cycles * clk_period;
    $display("RESET_SKEW setting period_ns %0.3f core_reset_ns %0.3f sweep_ps %0.1f skew_max_ps %0.1f window_ps %0.1f seed %0d",
             clk_period, core_reset_ns, sweep_ps, skew_max_ps, window_ps, seed);

    foreach (registers[i]) begin
      registers[i] = $urandom() % 256;
    end

    // power-up
    #100.0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    checking = 1'b1;

    for (int l = 0; l < layouts; l++) begin
      layout = l;
      for (int t = 0; t < core_trials; t++) begin
        core_trial(t % 2, lead_draw());
      end
      for (int t = 0; t < ring_trials; t++) begin
        ring_trial(t % 8, lead_draw());
      end
    end

    $display("RESET_SKEW count layouts %0d", layouts);
    $display("RESET_SKEW count requests %0d", requests);
    $display("RESET_SKEW count responses %0d", responses);
    $display("RESET_SKEW count refused %0d", refused);
    $display("RESET_SKEW count with_data %0d", answered);
    $display("RESET_SKEW count refused_after_access %0d", refused_after_access);
    $display("RESET_SKEW count abandoned %0d", abandoned);
    $display("RESET_SKEW count accesses %0d", accesses);
    $display("RESET_SKEW count metastable_draws %0d", draws);
    total = 0;
    foreach (error_names[i]) begin
      foreach (kinds[k]) begin
        string key;
        key = {kinds[k], " ", error_names[i]};
        $display("RESET_SKEW error %s %0d", key, errors.exists(key) ? errors[key] : 0);
        total += errors.exists(key) ? errors[key] : 0;
      end
    end
    if (total == 0 && requests > 0 && answered > 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
