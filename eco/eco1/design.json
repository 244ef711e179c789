{
  "top": "lltx",
  "files": [
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/sync_2ff.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/sram_64x256.sv",
    "build/eco1/rtl/slot_input.sv",
    "build/eco1/rtl/flit_packer.sv",
    "build/eco1/rtl/flit_encoder.sv",
    "build/eco1/rtl/replay_buffer.sv",
    "build/eco1/rtl/lane_striper.sv",
    "build/eco1/rtl/cfg_port.sv",
    "build/eco1/rtl/cfg_regs.sv",
    "build/eco1/rtl/lltx.sv"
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
      "build/eco1/tb/lltx_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "data": [
      "eco/eco1/cases/flit_vectors.hex",
      "eco/eco1/cases/check_vectors.hex",
      "eco/eco1/cases/lane_vectors.hex"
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
      "+test=reset,reset_sweep",
      "+test=regs",
      "+test=full_load,nak_next,few_free",
      "+test=split"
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
