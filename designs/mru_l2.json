{
  "top": "mru",
  "files": [
    "rtl/mru_pkg.sv",
    "rtl/mru.sv",
    "rtl/mru_clock_gate.sv",
    "rtl/mru_credit_counter.sv",
    "rtl/mru_fill_side.sv",
    "rtl/mru_ingress.sv",
    "rtl/mru_queue_reader.sv",
    "rtl/mru_ram_128x64.sv",
    "rtl/mru_reset_sync.sv",
    "rtl/mru_slice.sv",
    "rtl/mru_slice_compact.sv",
    "rtl/mru_slice_reduce.sv",
    "rtl/mru_slice_select.sv",
    "rtl/mru_sync.sv",
    "rtl/mru_writeback.sv",
    "rtl/mru_writeback_mask.sv",
    "rtl/mru_writeback_merge.sv",
    "rtl/mru_writeback_tag_queue.sv"
  ],
  "inc": [],
  "defines": [
    "MRU_RESOLVE_LANES=2"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "model/mru_model.sv",
      "tb/mru_tb.sv"
    ],
    "inc": [],
    "defines": [
      "MRU_RESOLVE_LANES=2"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=config",
      "+test=order",
      "+test=credits",
      "+test=mask",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=random_resets +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/mru_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "mru_slice",
    "mru_writeback"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mru_l2/config.mk",
    "sdc": [
      "constraints/mru_l2.sdc"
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
