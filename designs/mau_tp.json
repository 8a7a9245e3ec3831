{
  "top": "mau_tp",
  "files": [
    "rtl/mau_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/mem_l0_line.sv",
    "rtl/mem_park.sv",
    "rtl/tp_*.sv",
    "rtl/mau_tp.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mau_tp_tb",
    "files": [
      "model/mau_ref_pkg.sv",
      "tb/tp_*.sv",
      "tb/mau_tp_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=backpressure +seed=3",
      "+test=merge +seed=4",
      "+test=r1 +seed=5",
      "+test=victim_same_cycle +seed=6",
      "+test=park_full +seed=7",
      "+test=retry_wait_notify +seed=8",
      "+test=flush +seed=9",
      "+test=flush_restart +seed=12",
      "+test=ring +seed=10",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mau_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/constraints/mau_tp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
