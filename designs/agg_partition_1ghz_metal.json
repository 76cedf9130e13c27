{
  "top": "agg_partition",
  "files": [
    "build/1ghz/metal/src/rtl/agg_pkg.sv",
    "build/1ghz/metal/src/rtl/lib/agg_clock_gate.sv",
    "build/1ghz/metal/src/rtl/lib/agg_sram_2p.sv",
    "build/1ghz/metal/src/rtl/partition/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "agg_combiner_tb",
    "files": [
      "build/1ghz/metal/src/rtl/lib/agg_reset_sync.sv",
      "build/1ghz/metal/src/rtl/lib/agg_sync.sv",
      "build/1ghz/metal/src/rtl/top/*.sv",
      "build/1ghz/metal/src/model/*.sv",
      "build/1ghz/metal/src/tb/agg_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1ghz/metal/src/tests/cases"
    ],
    "instance": "dut.u_part0",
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
      "+test=registers +seed=1 +cases=build/1ghz/metal/src/tests/cases/",
      "+test=duplicates +seed=1 +cases=build/1ghz/metal/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/1ghz/metal/src/model/*.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agg_partition/config.mk",
    "sdc": [
      "constraints/agg_partition_1ghz/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
