{
  "top": "iqme",
  "files": [
    "rtl/iqme_sync.sv",
    "rtl/iqme_reset_sync.sv",
    "rtl/iqme_clock_gate.sv",
    "rtl/iqme_sram_256x128.sv",
    "rtl/iqme_sram_256x64.sv",
    "rtl/iqme_sram_256x32.sv",
    "rtl/iqme_sram_64x28.sv",
    "rtl/iqme_handshake.sv",
    "rtl/iqme_ring_node.sv",
    "rtl/iqme_registers.sv",
    "rtl/iqme_multiplier.sv",
    "rtl/iqme_solver.sv",
    "rtl/iqme_capture.sv",
    "rtl/iqme_sequencer.sv",
    "rtl/iqme_lane.sv",
    "rtl/iqme_prefix_adder.sv",
    "rtl/iqme_accumulator.sv",
    "rtl/iqme_frame.sv",
    "rtl/iqme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.98,
      "target_ns": 0.98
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
    "top": "iqme_tb",
    "files": [
      "tb/iqme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=frames +seed=1",
      "+test=rates +seed=1",
      "+test=limits +seed=1",
      "+test=matrix +seed=1",
      "+test=resets +seed=1",
      "+test=ring +seed=1",
      "+test=zero_chain +seed=1",
      "+test=frames +seed=2",
      "+test=resets +seed=3",
      "+test=ring +seed=4",
      "+test=limits +seed=5 +full_frame"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/iqme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iqme_func.sdc"
    ]
  },
  "goal": {
    "figure": "chirp_fill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Real-time FPGA-based Radar Imaging for Smart Mobility Systems"
    ]
  }
}
