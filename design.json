{
  "top": "mdf_top",
  "files": ["rtl/mdf_pkg.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "mdf_tb",
    "files": ["model/mdf_model.sv", "tb/mdf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/mdf_model.sv",
  "macros": ["fakeram7_256x34", "fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/mdf_top.flow.sdc"]},
  "goal": {"figure": "bench_copy_rate_gcps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
