{
  "top": "pim_channel",
  "files": [
    "build/9600/resetfix/src/rtl/pim_clock_gate.sv",
    "build/9600/resetfix/src/rtl/pim_operand_ram.sv",
    "build/9600/resetfix/src/rtl/pim_operand_buffer.sv",
    "build/9600/resetfix/src/rtl/pim_requantizer.sv",
    "build/9600/resetfix/src/rtl/pim_lane.sv",
    "build/9600/resetfix/src/rtl/pim_step_control.sv",
    "build/9600/resetfix/src/rtl/pim_readout_register.sv",
    "build/9600/resetfix/src/rtl/pim_bank_pair.sv",
    "build/9600/resetfix/src/rtl/pim_sync_2ff.sv",
    "build/9600/resetfix/src/rtl/pim_reset_sync.sv",
    "build/9600/resetfix/src/rtl/pim_reset_sync_sampled.sv",
    "build/9600/resetfix/src/rtl/pim_command_port.sv",
    "build/9600/resetfix/src/rtl/pim_register_file.sv",
    "build/9600/resetfix/src/rtl/pim_instr_buffer.sv",
    "build/9600/resetfix/src/rtl/pim_sequencer.sv",
    "build/9600/resetfix/src/rtl/pim_aligner.sv",
    "build/9600/resetfix/src/rtl/pim_broadcast.sv",
    "build/9600/resetfix/src/rtl/pim_readout.sv",
    "build/9600/resetfix/src/rtl/pim_ring_target.sv",
    "build/9600/resetfix/src/rtl/pim_ring_stop.sv",
    "build/9600/resetfix/src/rtl/pim_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/9600/resetfix/src/tb/pim_model.sv",
      "build/9600/resetfix/src/tb/pim_channel_tb.sv"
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
  "model": "build/9600/resetfix/src/tb/pim_model.sv",
  "macros": [
    "fakeram7_128x64",
    "pim_bank_pair"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pim_channel/setup.tcl",
    "sdc": [
      "constraints/pim_channel_9600.func.sdc"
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
