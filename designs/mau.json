{
  "top": "mau",
  "files": [
    "rtl/mau_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/mem_*.sv",
    "rtl/tp_*.sv",
    "rtl/mau_tp.sv",
    "rtl/top_*.sv",
    "rtl/mau.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mau_tb",
    "files": [
      "model/mau_ref_pkg.sv",
      "tb/top_*.sv",
      "tb/mau_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=bank_conflict +seed=3",
      "+test=wait_notify +seed=4",
      "+test=flood +seed=2",
      "+test=fill_race +seed=6",
      "+test=reset_first_access +seed=7",
      "+test=core_reset_l2 +seed=8",
      "+test=flush +seed=9",
      "+test=ring +seed=10",
      "+test=resets +seed=11",
      "+test=refused +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mau_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram7_64x28",
    "mau_tp"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/constraints/mau_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_requests_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
