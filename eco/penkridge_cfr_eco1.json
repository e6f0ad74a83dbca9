{
  "top": "penkridge_cfr",
  "files": [
    "build/eco1/rtl/cfr_clock_gate.sv",
    "build/eco1/rtl/cfr_window_ram.sv",
    "build/eco1/rtl/cfr_kernel_ram.sv",
    "build/eco1/rtl/cfr_active_ram.sv",
    "build/eco1/rtl/cfr_pulse_ram.sv",
    "build/eco1/rtl/cfr_config.sv",
    "build/eco1/rtl/cfr_ingress.sv",
    "build/eco1/rtl/cfr_window_bank.sv",
    "build/eco1/rtl/cfr_rsqrt.sv",
    "build/eco1/rtl/cfr_loader.sv",
    "build/eco1/rtl/cfr_candidate_rf.sv",
    "build/eco1/rtl/cfr_pick_tree.sv",
    "build/eco1/rtl/cfr_update_lane.sv",
    "build/eco1/rtl/cfr_pursuit_ctrl.sv",
    "build/eco1/rtl/cfr_solver.sv",
    "build/eco1/rtl/cfr_pulse_adder.sv",
    "build/eco1/rtl/cfr_egress.sv",
    "build/eco1/rtl/penkridge_cfr.sv"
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
