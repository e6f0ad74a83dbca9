# ============================================================================
# penkridge_cfr_15_changed.toml - mutants and coverage of release 1.5's changes
# ============================================================================

# Release 1.5 rewrites the solver and patches the pursuit controller. This
# configuration draws mutants from those two modules alone, counts coverage
# in them alone and is run with --only mutants,coverage; release 1.5's own configuration draws them over
# every module. The top cannot be kept, so its mutants are drawn too, and
# the wrappers of the window, kernel and pulse RAMs have no instances of
# their own to keep.
include = "signoff/penkridge_cfr_15.toml"
name    = "penkridge_cfr_15_changed"

[[mutants.keep]]
module = "cfr_config"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_ingress"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_window_bank"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_loader"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_candidate_rf"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_pick_tree"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_update_lane"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_rsqrt"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_pulse_adder"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_egress"
reason = "unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_active_ram"
reason = "memory wrapper, unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_clock_gate"
reason = "clock gate wrapper, unchanged"

# Coverage of the changed modules alone: the others are left out here and
# counted by release 1.5's own configuration

[[coverage.exclude]]
module = "cfr_config"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_ingress"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_window_bank"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_loader"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_candidate_rf"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_pick_tree"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_update_lane"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_rsqrt"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_pulse_adder"
reason = "unchanged from release 1.4"

[[coverage.exclude]]
module = "cfr_egress"
reason = "unchanged from release 1.4"

# Release 1.5's own cases, which the block's bench of twelve runs has no room for
[[extra_bench]]
top      = "penkridge_cfr_tb"
files    = ["tb/penkridge_cfr_tb.sv"]
plusargs = ["+test=r15/worst_tail", "+test=r15/k_zero", "+test=r15/excluded", "+test=r15/kernel_mid_solve",
            "+test=r15/reset_mid_solve"]
