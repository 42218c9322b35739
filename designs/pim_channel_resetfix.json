{
  "top": "pim_channel",
  "files": [
    "build/resetfix/src/rtl/pim_clock_gate.sv",
    "build/resetfix/src/rtl/pim_operand_ram.sv",
    "build/resetfix/src/rtl/pim_operand_buffer.sv",
    "build/resetfix/src/rtl/pim_requantizer.sv",
    "build/resetfix/src/rtl/pim_lane.sv",
    "build/resetfix/src/rtl/pim_step_control.sv",
    "build/resetfix/src/rtl/pim_readout_register.sv",
    "build/resetfix/src/rtl/pim_bank_pair.sv",
    "build/resetfix/src/rtl/pim_sync_2ff.sv",
    "build/resetfix/src/rtl/pim_reset_sync.sv",
    "build/resetfix/src/rtl/pim_reset_sync_sampled.sv",
    "build/resetfix/src/rtl/pim_command_port.sv",
    "build/resetfix/src/rtl/pim_register_file.sv",
    "build/resetfix/src/rtl/pim_instr_buffer.sv",
    "build/resetfix/src/rtl/pim_sequencer.sv",
    "build/resetfix/src/rtl/pim_aligner.sv",
    "build/resetfix/src/rtl/pim_broadcast.sv",
    "build/resetfix/src/rtl/pim_readout.sv",
    "build/resetfix/src/rtl/pim_ring_target.sv",
    "build/resetfix/src/rtl/pim_ring_stop.sv",
    "build/resetfix/src/rtl/pim_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pim_channel_tb",
    "files": [
      "build/resetfix/src/tb/pim_model.sv",
      "build/resetfix/src/tb/pim_channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=opwrite +seed=1",
      "+test=readout,relu_data +seed=1",
      "+test=loops +seed=1",
      "+test=errors,relu_regs,ring_lost +seed=1",
      "+test=core_reset,reset_byte +seed=1",
      "+test=ring_reset +seed=1",
      "+test=reset_min +seed=1",
      "+test=ring_xfer_reset +seed=1",
      "+test=dr_cases +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/resetfix/src/tb/pim_model.sv",
  "macros": [
    "fakeram7_128x64",
    "pim_bank_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pim_channel/setup.tcl",
    "sdc": [
      "constraints/pim_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_columns_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
