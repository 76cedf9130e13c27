{
  "top": "agg_combiner",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/lib/agg_clock_gate.sv",
    "rtl/lib/agg_reset_sync.sv",
    "rtl/lib/agg_sram_2p.sv",
    "rtl/lib/agg_sync.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fab_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "agg_combiner_tb",
    "files": [
      "model/*.sv",
      "tb/agg_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=arrivals +seed=1",
      "+test=directed +seed=1",
      "+test=backpressure +seed=1",
      "+test=random +seed=1",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1",
      "+test=both_reset +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=credits +seed=1",
      "+test=registers_status +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/*.sv",
  "macros": [
    "fakeregfile_128x64",
    "agg_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_combiner/config.mk",
    "sdc": [
      "constraints/agg_combiner/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
