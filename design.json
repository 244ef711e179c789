{
  "top": "lltx",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/slot_input.sv",
    "rtl/flit_packer.sv",
    "rtl/flit_encoder.sv",
    "rtl/replay_buffer.sv",
    "rtl/lane_striper.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/lltx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "mgmt_clk",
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
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lltx_tb",
    "files": [
      "tb/lltx_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/flit_vectors.hex",
      "tests/cases/check_vectors.hex",
      "tests/cases/lane_vectors.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=phy_drop",
      "+test=stall",
      "+test=skp",
      "+test=sparse",
      "+test=acknak",
      "+test=replay",
      "+test=full",
      "+test=reset",
      "+test=reset_sweep",
      "+test=regs",
      "+test=full_load,nak_next,few_free"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lltx_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lltx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
