{
  "top": "pim_bank_pair",
  "files": [
    "rtl/pim_clock_gate.sv",
    "rtl/pim_operand_ram.sv",
    "rtl/pim_operand_buffer.sv",
    "rtl/pim_requantizer.sv",
    "rtl/pim_lane.sv",
    "rtl/pim_step_control.sv",
    "rtl/pim_readout_register.sv",
    "rtl/pim_bank_pair.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.938, "target_ns": 0.938}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pim_channel_tb",
    "instance": "dut.gen_pair[0].u_pair",
    "files": [
      "rtl/pim_sync_2ff.sv",
      "rtl/pim_reset_sync.sv",
      "rtl/pim_command_port.sv",
      "rtl/pim_register_file.sv",
      "rtl/pim_instr_buffer.sv",
      "rtl/pim_sequencer.sv",
      "rtl/pim_aligner.sv",
      "rtl/pim_broadcast.sv",
      "rtl/pim_readout.sv",
      "rtl/pim_ring_target.sv",
      "rtl/pim_ring_stop.sv",
      "rtl/pim_channel.sv",
      "tb/pim_model.sv",
      "tb/pim_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=opwrite +seed=1",
      "+test=readout +seed=1",
      "+test=loops +seed=1",
      "+test=errors +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=reset_min +seed=1",
      "+test=ring_xfer_reset +seed=1",
      "+test=dr_cases +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pim_model.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/pim_bank_pair/setup.tcl", "sdc": ["constraints/pim_bank_pair.func.sdc"]},
  "goal": {"figure": "bench_columns_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
