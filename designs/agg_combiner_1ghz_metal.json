{
  "top": "agg_combiner",
  "files": [
    "build/1ghz/metal/src/rtl/agg_pkg.sv",
    "build/1ghz/metal/src/rtl/lib/agg_clock_gate.sv",
    "build/1ghz/metal/src/rtl/lib/agg_reset_sync.sv",
    "build/1ghz/metal/src/rtl/lib/agg_sram_2p.sv",
    "build/1ghz/metal/src/rtl/lib/agg_sync.sv",
    "build/1ghz/metal/src/rtl/partition/*.sv",
    "build/1ghz/metal/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "build/1ghz/metal/src/model/*.sv",
      "build/1ghz/metal/src/tb/agg_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1ghz/metal/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=arrivals +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=directed +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=backpressure +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=random +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=core_reset +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=fabric_reset +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=both_reset +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=reset_sweep +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=credits +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=registers_status +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=duplicates +seed=1 +cases=build/1ghz/metal/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/1ghz/metal/src/model/*.sv",
  "macros": [
    "fakeregfile_128x64",
    "agg_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_combiner/config.mk",
    "sdc": [
      "constraints/agg_combiner_1ghz/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
