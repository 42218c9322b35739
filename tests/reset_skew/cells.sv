// Flop, clear flop and clock gate models with a sampling offset of their own
`timescale 1ns/1fs

package reset_skew_layout;

  // Settings of the run, set by the testbench
  int  layout = 0;
  real skew_max_ns = 0.060;
  real skew_min_ns = 0.001;
  real window_ns = 0.003;
  int unsigned draw_state = 1;
  int  draws = 0;

  // Offset of one cell in one layout, the same at every edge
  function automatic real skew_of(int index);
    int unsigned mixed;
    mixed = (index + 1) * 32'h9E3779B1 ^ (layout + 1) * 32'h85EBCA77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return skew_min_ns + (skew_max_ns - skew_min_ns) * (mixed % 10000) / 10000.0;
  endfunction

  function automatic bit coin();
    draw_state = draw_state * 32'd1664525 + 32'd1013904223;
    draws++;
    return draw_state[23];
  endfunction

  // Recent changes of one net, newest first
  class History;
    realtime when [4];
    logic    value [4];
    logic    oldest;

    function new();
      foreach (when[i]) begin
        when[i] = -1.0e9;
        value[i] = 1'bx;
      end
      oldest = 1'bx;
    endfunction

    // Changes in one time step collapse, since only the settled value matters.
    function void record(logic level);
      if (when[0] == $realtime) begin
        value[0] = level;
        return;
      end
      oldest = value[3];
      for (int i = 3; i > 0; i--) begin
        when[i] = when[i - 1];
        value[i] = value[i - 1];
      end
      when[0] = $realtime;
      value[0] = level;
    endfunction

    // A change within the window of the sampling instant settles either way.
    function logic at(realtime instant);
      logic level;
      level = oldest;
      for (int i = 3; i >= 0; i--) begin
        if (when[i] <= instant) begin
          level = value[i];
        end
      end
      for (int i = 0; i < 4; i++) begin
        realtime distance;
        logic earlier;
        distance = when[i] - instant;
        if (distance < 0) begin
          distance = -distance;
        end
        earlier = (i == 3) ? oldest : value[i + 1];
        if (distance < window_ns && earlier !== value[i]) begin
          level = coin() ? earlier : value[i];
        end
      end
      return level;
    endfunction
  endclass

endpackage

// D flop, positive edge
module skew_flop #(parameter int INDEX = 0) (
  input  logic C,
  input  logic D,
  output logic Q
);

  import reset_skew_layout::*;

  History  data = new();
  int      layout_seen = -1;
  realtime skew;

  always @(D) begin
    data.record(D);
  end

  // A tied input never changes, so its level is recorded once.
  initial begin
    #0.001 data.record(D);
  end

  always @(posedge C) begin
    if (layout_seen != layout) begin
      skew = skew_of(INDEX);
      layout_seen = layout;
    end
    Q <= data.at($realtime - skew);
  end

endmodule

// D flop, positive edge, asynchronous clear active low
module skew_flop_clear #(parameter int INDEX = 0) (
  input  logic C,
  input  logic D,
  input  logic R,
  output logic Q
);

  import reset_skew_layout::*;

  History  data = new();
  History  clear = new();
  int      layout_seen = -1;
  realtime skew;
  logic    released;

  always @(D) begin
    data.record(D);
  end

  // A tied input never changes, so its level is recorded once.
  initial begin
    #0.001 data.record(D);
  end

  initial begin
    #0.001 clear.record(R);
  end

  always @(R) begin
    clear.record(R);
    if (R !== 1'b1) begin
      Q <= 1'b0;
    end
  end

  // A release too close before the edge (recovery) may leave the flop cleared.
  always @(posedge C) begin
    if (layout_seen != layout) begin
      skew = skew_of(INDEX);
      layout_seen = layout;
    end
    released = clear.at($realtime - skew);
    if (R !== 1'b1 || released !== 1'b1) begin
      Q <= 1'b0;
    end else begin
      Q <= data.at($realtime - skew);
    end
  end

endmodule

// Clock gate: the latch closes at the rising edge and samples its enable as a flop does
module pim_clock_gate #(parameter int INDEX = 0) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  import reset_skew_layout::*;

  History  open = new();
  int      layout_seen = -1;
  realtime skew;

  initial begin
    gated_clk = 1'b0;
  end

  always @(enable or test_enable) begin
    open.record(enable | test_enable);
  end

  initial begin
    #0.001 open.record(enable | test_enable);
  end

  // Blocking assignments in one process, so that the gated edge comes in the
  // clock's own time step and only when the sampled enable is high.
  always @(posedge clk) begin
    if (layout_seen != layout) begin
      skew = skew_of(INDEX);
      layout_seen = layout;
    end
    if (open.at($realtime - skew) === 1'b1) begin
      gated_clk = 1'b1;
    end
  end

  always @(negedge clk) begin
    gated_clk = 1'b0;
  end

endmodule
