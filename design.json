{
  "top": "sausalito_emi",
  "files": ["rtl/emi_pkg.sv", "rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_tm", "period_ns": 1.0526, "target_ns": 1.0526},
    {"port": "clk_cfg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_tm_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "emi_tb",
    "files": ["tb/emi_reference.sv", "tb/emi_tb.sv"],
    "inc": ["tb"],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=single +seed=2",
      "+test=crossbar +seed=3",
      "+test=telemetry_clear +seed=4",
      "+test=late_descriptor +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_tm +seed=7",
      "+test=reset_cfg +seed=8",
      "+test=reset_phase +seed=9",
      "+test=registers +seed=10",
      "+test=single_port +seed=11",
      "+test=link_restart +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/emi_reference.sv",
  "macros": [{"name": "fakeregfile_128x64", "model": "macros/fakeregfile_128x64.v"}, {"name": "emi_port"}],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": "bench_regions_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
