{
  "top": "pfp_top",
  "files": [
    "rtl/pfp_clock_gate.v",
    "rtl/pfp_twirl_gen.v",
    "rtl/pfp_shot_lane.v",
    "rtl/pfp_tile.v",
    "rtl/pfp_sync.v",
    "rtl/pfp_reset_sync.v",
    "rtl/pfp_clock_mux.v",
    "rtl/pfp_reg_port.v",
    "rtl/pfp_snapshot_bank.v",
    "rtl/pfp_snapshot.v",
    "rtl/pfp_tableau_bank.v",
    "rtl/pfp_tableau_store.v",
    "rtl/pfp_head.v",
    "rtl/pfp_tap.v",
    "rtl/pfp_csr.v",
    "rtl/pfp_sequencer.v",
    "rtl/pfp_pulse_merge.v",
    "rtl/pfp_top.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_rd",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfp_top_tb",
    "files": [
      "tb/pfp_top_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=registers",
      "+test=snapshots",
      "+test=commands",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_writes",
      "+test=model +case=s8_clifford",
      "+test=capture"
    ],
    "defines": [
      "PFP_ASSERT"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "pfp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfp_top/config.mk",
    "sdc": [
      "constraints/pfp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_layer_cycles",
    "claimed": 32
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}