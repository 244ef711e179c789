{
  "top": "lltx",
  "files": [
    "build/b1/rtl/clock_gate.sv",
    "build/b1/rtl/sync_2ff.sv",
    "build/b1/rtl/reset_sync.sv",
    "build/b1/rtl/sram_64x256.sv",
    "build/b1/rtl/slot_input.sv",
    "build/b1/rtl/flit_packer.sv",
    "build/b1/rtl/flit_encoder.sv",
    "build/b1/rtl/replay_buffer.sv",
    "build/b1/rtl/lane_striper.sv",
    "build/b1/rtl/cfg_port.sv",
    "build/b1/rtl/cfg_regs.sv",
    "build/b1/rtl/lltx.sv"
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
      "build/b1/tb/lltx_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "data": [
      "eco/eco2/cases/flit_vectors.hex",
      "eco/eco2/cases/check_vectors.hex",
      "eco/eco2/cases/lane_vectors.hex",
      "eco/eco2/cases/number_rules.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=phy_drop,stall",
      "+test=skp,sparse,split",
      "+test=acknak,replay",
      "+test=full,reset,reset_sweep",
      "+test=regs,headroom_reset,seen_reset",
      "+test=full_load,nak_next,few_free +headroom=1",
      "+test=few_free,split,full +headroom=2",
      "+test=headroom_hold,seen_threshold",
      "+test=headroom_raise",
      "+test=headroom_late,headroom_full",
      "+test=headroom_replay,seen_clear,seen_mode"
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
