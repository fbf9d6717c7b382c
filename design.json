{
  "top": "match_slice",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/table_ram.sv",
    "rtl/context_ram.sv",
    "rtl/byte_feeder.sv",
    "rtl/state_machine.sv",
    "rtl/match_filter.sv",
    "rtl/hit_encoder.sv",
    "rtl/record_queue.sv",
    "rtl/lane_config.sv",
    "rtl/lane.sv",
    "rtl/lane_fifo.sv",
    "rtl/ingress_demux.sv",
    "rtl/context_store.sv",
    "rtl/match_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pkt_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "match_slice_tb",
    "files": [
      "tb/match_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=config",
      "+test=basic",
      "+test=span",
      "+test=backpressure",
      "+test=protocol",
      "+test=lane3",
      "+test=core_reset",
      "+test=pkt_reset",
      "+test=saturate",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acmodel.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc",
      "flow/constraints/common.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
