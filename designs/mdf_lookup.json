{
  "top": "mdf_lookup",
  "files": [
    "rtl/mdf_pkg.sv",
    "rtl/mdf_sram_256x128.sv",
    "rtl/mdf_sram_256x64.sv",
    "rtl/mdf_sram_256x34.sv",
    "rtl/mdf_clock_gate.sv",
    "rtl/mdf_lookup_adjacency.sv",
    "rtl/mdf_lookup_drops.sv",
    "rtl/mdf_lookup_nickname.sv",
    "rtl/mdf_lookup_tree.sv",
    "rtl/mdf_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mdf_tb",
    "files": [
      "rtl/mdf_reset_sync.sv",
      "rtl/mdf_slice_config.sv",
      "rtl/mdf_slice_link.sv",
      "rtl/mdf_slice_mask.sv",
      "rtl/mdf_slice_queue.sv",
      "rtl/mdf_slice_select.sv",
      "rtl/mdf_slice.sv",
      "rtl/mdf_top_collect.sv",
      "rtl/mdf_top_intake.sv",
      "rtl/mdf_top_issue.sv",
      "rtl/mdf_top_reset.sv",
      "rtl/mdf_top_response.sv",
      "rtl/mdf_top_return.sv",
      "rtl/mdf_top_station.sv",
      "rtl/mdf_top.sv",
      "model/mdf_model.sv",
      "tb/mdf_queue_manager.sv",
      "tb/mdf_scoreboard.sv",
      "tb/mdf_bench.sv",
      "tb/mdf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config_order",
      "+test=reset +then=reset_window",
      "+test=link_credits +then=scan_noise",
      "+test=backpressure +seed=5",
      "+test=drops",
      "+test=tables",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=counters"
    ],
    "instance": "dut.u_lookup"
  },
  "spec": "doc/interface.rst",
  "model": "model/mdf_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mdf_lookup.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copy_rate_gcps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}