// Four-state check of pim_channel's outputs after power-up and reset
`timescale 1ns/1fs

module xprop_tb;

  localparam longint FS_PER_NS = 1000000;
  localparam longint CLK_START_FS = 1000000;
  localparam realtime RING_PERIOD = 10.0;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CORE_IDLE_CYCLES = 64;
  localparam int RING_IDLE_CYCLES = 12;

  logic          clk;
  logic          ring_clk;
  logic          rst_n;
  logic          ring_rst_n;
  logic          cmd_mrw_valid;
  logic [6:0]    cmd_mrw_addr;
  logic [7:0]    cmd_mrw_data;
  logic          cmd_step;
  logic          cmd_rd_valid;
  logic [2:0]    cmd_rd_part;
  logic          cmd_rd_acc;
  logic [1:0]    cmd_rd_slice;
  logic          gdb_wr_valid;
  logic [255:0]  gdb_wr_data;
  logic [2:0]    gdb_wr_part;
  logic [5:0]    gdb_wr_row;
  logic          gdb_wr_chop;
  logic          gdb_wr_bus_half;
  logic          gdb_wr_row_half;
  logic          gdb_rd_valid;
  logic [255:0]  gdb_rd_data;
  logic [2047:0] bank_rd_data;
  logic [2047:0] bank_wb_data;
  logic          ring_in_valid;
  logic          ring_in_resp;
  logic [3:0]    ring_in_hop;
  logic          ring_in_write;
  logic          ring_in_refused;
  logic [6:0]    ring_in_addr;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic          ring_out_resp;
  logic [3:0]    ring_out_hop;
  logic          ring_out_write;
  logic          ring_out_refused;
  logic [6:0]    ring_out_addr;
  logic [7:0]    ring_out_data;
  logic          scan_en;
  logic [10:0]   scan_in;
  logic [10:0]   scan_out;

  pim_channel dut (.*);

  // Clock period and core reset length
  // The core reset is the specification's minimum, 40 ns and 48 cycles,
  // whichever is longer.
  real period_ns;
  longint period_fs;
  int core_reset_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    period_fs = longint'(period_ns * FS_PER_NS);
    if (period_fs <= 0)
      $fatal(1, "XPROP clk period %0.6f ns is not positive", period_ns);
    core_reset_cycles = int'((40 * FS_PER_NS + period_fs - 1) / period_fs);
    if (core_reset_cycles < 48)
      core_reset_cycles = 48;
    $display("XPROP clk period %0.6f ns core reset %0d cycles %0.3f ns", real'(period_fs) / FS_PER_NS,
             core_reset_cycles, real'(core_reset_cycles * period_fs) / FS_PER_NS);
  end

  // Clocks
  // Both start unknown and the ring clock starts at an odd phase, so the two
  // domains meet the reset at unrelated points of their cycles.
  // Each clk edge is placed at the femtosecond that its number gives, so that a
  // half period such as 0.4165 ns is kept exactly and no rounding accumulates.
  function automatic longint clk_edge_fs(longint number);
    return CLK_START_FS + (number * period_fs + 1) / 2;
  endfunction

  initial begin
    longint at_fs;
    clk = 1'bx;
    #(real'(CLK_START_FS) / FS_PER_NS);
    clk = 1'b0;
    at_fs = CLK_START_FS;
    for (longint number = 1; ; number++) begin
      #(real'(clk_edge_fs(number) - at_fs) / FS_PER_NS);
      at_fs = clk_edge_fs(number);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'bx;
    #1.37;
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Samples
  string names[$];
  int samples[string];
  int unknowns[string];
  realtime first_unknown[string];
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;

  task automatic sample(input string name, input bit unknown);
    if (!samples.exists(name)) begin
      names.push_back(name);
      samples[name] = 0;
      unknowns[name] = 0;
    end
    samples[name]++;
    if (unknown) begin
      if (unknowns[name] == 0) first_unknown[name] = $realtime;
      unknowns[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (core_checked) begin
      sample("gdb_rd_valid", $isunknown(gdb_rd_valid));
      sample("gdb_rd_data", $isunknown(gdb_rd_data));
      sample("bank_wb_data", $isunknown(bank_wb_data));
      sample("scan_out", $isunknown(scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      sample("ring_out_valid", $isunknown(ring_out_valid));
      sample("ring_out_resp", $isunknown(ring_out_resp));
      sample("ring_out_refused", $isunknown(ring_out_refused));
      sample("ring_out_hop", $isunknown(ring_out_hop));
      sample("ring_out_write", $isunknown(ring_out_write));
      sample("ring_out_addr", $isunknown(ring_out_addr));
      sample("ring_out_data", $isunknown(ring_out_data));
    end
  end

  // Power-up, resets at their minimum lengths, idle
  // Data inputs stay unknown throughout, because no valid bit enables them.
  initial begin
    {rst_n, ring_rst_n, scan_en, scan_in} = 'x;
    {cmd_mrw_valid, cmd_mrw_addr, cmd_mrw_data, cmd_step} = 'x;
    {cmd_rd_valid, cmd_rd_part, cmd_rd_acc, cmd_rd_slice} = 'x;
    {gdb_wr_valid, gdb_wr_data, gdb_wr_part, gdb_wr_row} = 'x;
    {gdb_wr_chop, gdb_wr_bus_half, gdb_wr_row_half, bank_rd_data} = 'x;
    {ring_in_valid, ring_in_resp, ring_in_hop, ring_in_write} = 'x;
    {ring_in_refused, ring_in_addr, ring_in_data} = 'x;

    #3.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    cmd_mrw_valid = 1'b0;
    cmd_step = 1'b0;
    cmd_rd_valid = 1'b0;
    gdb_wr_valid = 1'b0;
    ring_in_valid = 1'b0;

    fork
      begin
        #(RING_RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
        ring_checked = 1'b1;
        repeat (RING_IDLE_CYCLES) @(posedge ring_clk);
      end
      begin
        #(real'(core_reset_cycles * period_fs) / FS_PER_NS);
        rst_n = 1'b1;
        core_checked = 1'b1;
        repeat (CORE_IDLE_CYCLES) @(posedge clk);
      end
    join
    @(negedge ring_clk);

    foreach (names[index]) begin
      $display("XPROP port %s samples %0d unknown %0d first %0.3f ns", names[index],
               samples[names[index]], unknowns[names[index]],
               unknowns[names[index]] ? first_unknown[names[index]] : 0.0);
    end
    $display("XPROP done");
    $finish;
  end

endmodule
