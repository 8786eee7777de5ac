{
  "top": "saintes_acq",
  "files": [
    "rtl/saintes_pkg.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_multiplier.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_distribution.sv",
    "rtl/compressor_4to2.sv",
    "rtl/compressor_tree.sv",
    "rtl/crossing_detector.sv",
    "rtl/crossing_divider.sv",
    "rtl/delay_lines.sv",
    "rtl/drain.sv",
    "rtl/event_queue.sv",
    "rtl/fifo_writer.sv",
    "rtl/gray_to_binary.sv",
    "rtl/input_stage.sv",
    "rtl/interp_lane.sv",
    "rtl/line_finder.sv",
    "rtl/metal_hook.sv",
    "rtl/pass_through.sv",
    "rtl/register_file.sv",
    "rtl/resampler.sv",
    "rtl/revision_tie.sv",
    "rtl/rst_sync.sv",
    "rtl/saintes_acq.sv",
    "rtl/settings_bridge.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_1p_table.sv",
    "rtl/sram_2p_bank.sv",
    "rtl/status_bridge.sv",
    "rtl/sync2.sv",
    "rtl/table_bridge.sv",
    "rtl/tracking_loop.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_acq", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_acq_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "saintes_acq_tb",
    "files": ["tb/saintes_acq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=nonlinear_lines",
      "+test=backpressure",
      "+test=sweep_lengths",
      "+test=mid_sweep",
      "+test=corrections",
      "+test=k1_step",
      "+test=valid_gaps",
      "+test=registers",
      "+test=resets",
      "+test=reservations",
      "+test=reset_transfers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/saintes_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/saintes_acq_func.sdc"]},
  "goal": {"figure": "bench_throughput_mpoints_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
