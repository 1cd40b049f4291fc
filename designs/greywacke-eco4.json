{
  "top": "greywacke",
  "files": [
    "build/eco4/src/rtl/common/clock_gate.sv",
    "build/eco4/src/rtl/common/regfile_128x64.sv",
    "build/eco4/src/rtl/common/reset_synchronizer.sv",
    "build/eco4/src/rtl/common/skid_buffer.sv",
    "build/eco4/src/rtl/deposit/*.sv",
    "build/eco4/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "axi_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "greywacke_tb",
    "files": [
      "build/eco4/src/tb/greywacke_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco4/src/tests/cases/*.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=order +seed=1",
      "+test=order +seed=2",
      "+test=bounds",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=registers +then=unlisted",
      "+test=core_reset +then=frame_done_reset",
      "+test=axi_reset +then=commit_reset",
      "+test=both_reset",
      "+test=bypass +then=commit_status"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/greywacke_model.py",
  "macros": [
    "fakeregfile_128x64",
    "deposit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/greywacke.tcl",
    "sdc": [
      "constraints/eco2/greywacke_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_particles_per_cycle",
    "claimed": 0.993
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
