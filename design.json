{
  "top": "saintes_acq",
  "files": [
    "rtl/saintes_pkg.sv",
    "rtl/saintes_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_acq", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_acq_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/saintes_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/saintes_acq_func.sdc"]},
  "goal": {"figure": "bench_throughput_mpoints_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
