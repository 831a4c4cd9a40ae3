{
  "top": "secchiara_dmc",
  "files": ["rtl/dmc_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "csr_clk",  "period_ns": 2.5,  "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "csr_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "secchiara_dmc_tb",
    "files": ["model/dmc_ref_model.sv", "tb/secchiara_dmc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dmc_ref_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_read_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
