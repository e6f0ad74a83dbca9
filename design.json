{
  "top": "penkridge_cfr",
  "files": [
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_window_ram.sv",
    "rtl/cfr_kernel_ram.sv",
    "rtl/cfr_active_ram.sv",
    "rtl/cfr_pulse_ram.sv",
    "rtl/cfr_config.sv",
    "rtl/cfr_ingress.sv",
    "rtl/cfr_window_bank.sv",
    "rtl/cfr_rsqrt.sv",
    "rtl/cfr_loader.sv",
    "rtl/cfr_candidate_rf.sv",
    "rtl/cfr_pick_tree.sv",
    "rtl/cfr_update_lane.sv",
    "rtl/cfr_pursuit_ctrl.sv",
    "rtl/cfr_solver.sv",
    "rtl/cfr_pulse_adder.sv",
    "rtl/cfr_egress.sv",
    "rtl/penkridge_cfr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.1626, "target_ns": 1.1626}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "penkridge_cfr_tb",
    "files": ["tb/penkridge_cfr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=crowded",
      "+test=overrun",
      "+test=reset",
      "+test=packets",
      "+test=gram",
      "+test=tables",
      "+test=random",
      "+test=reset_sweep",
      "+test=reset_kernel"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cfr_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/penkridge_cfr.func.sdc"]},
  "goal": {"figure": "bench_pick_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
