{
  "top": "mru",
  "files": [
    "build/meco/src/rtl/mru_pkg.sv",
    "build/meco/src/rtl/mru.sv",
    "build/meco/src/rtl/mru_clock_gate.sv",
    "build/meco/src/rtl/mru_credit_counter.sv",
    "build/meco/src/rtl/mru_fill_side.sv",
    "build/meco/src/rtl/mru_ingress.sv",
    "build/meco/src/rtl/mru_queue_reader.sv",
    "build/meco/src/rtl/mru_ram_128x64.sv",
    "build/meco/src/rtl/mru_reset_sync.sv",
    "build/meco/src/rtl/mru_slice.sv",
    "build/meco/src/rtl/mru_slice_compact.sv",
    "build/meco/src/rtl/mru_slice_reduce.sv",
    "build/meco/src/rtl/mru_slice_select.sv",
    "build/meco/src/rtl/mru_sync.sv",
    "build/meco/src/rtl/mru_writeback.sv",
    "build/meco/src/rtl/mru_writeback_mask.sv",
    "build/meco/src/rtl/mru_writeback_merge.sv",
    "build/meco/src/rtl/mru_writeback_tag_queue.sv",
    "build/meco/src/rtl/mru_slice_drill.sv",
    "build/meco/src/rtl/mru_writeback_drill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.733,
      "target_ns": 0.733
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mru_tb",
    "files": [
      "build/meco/src/model/mru_model.sv",
      "tb/mru_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +fabric_period_ns=0.733",
      "+test=random +seed=1 +fabric_period_ns=0.733",
      "+test=random +seed=2 +fabric_period_ns=0.733",
      "+test=random +seed=3 +fabric_period_ns=0.733",
      "+test=config +fabric_period_ns=0.733",
      "+test=order +fabric_period_ns=0.733",
      "+test=credits +fabric_period_ns=0.733",
      "+test=mask +fabric_period_ns=0.733",
      "+test=core_reset +fabric_period_ns=0.733",
      "+test=fabric_reset +fabric_period_ns=0.733",
      "+test=both_resets +fabric_period_ns=0.733",
      "+test=random_resets +seed=1 +fabric_period_ns=0.733"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/meco/src/model/mru_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "mru_slice",
    "mru_writeback"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mru_1200/config.mk",
    "sdc": [
      "constraints/mru_1200.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
