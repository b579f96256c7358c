{
  "top": "pfp_tile",
  "files": [
    "rtl/pfp_clock_gate.v",
    "rtl/pfp_twirl_gen.v",
    "rtl/pfp_shot_lane.v",
    "rtl/pfp_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pfp_top_tb",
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
      "rtl/pfp_top.v",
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
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=registers",
      "+test=snapshots",
      "+test=commands",
      "+test=resets",
      "+test=reset_sweep",
      "+test=model +case=s8_clifford",
      "+test=capture"
    ],
    "defines": [
      "PFP_ASSERT"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfp_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pfp_tile/config.mk",
    "sdc": [
      "constraints/pfp_tile/func.sdc"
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