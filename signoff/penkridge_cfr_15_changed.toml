# ============================================================================
# penkridge_cfr_15_changed.toml - mutants and coverage of release 1.5's changes
# ============================================================================

# Release 1.5 rewrites the solver and patches the pursuit controller. This
# configuration draws mutants from those two modules alone and is run with
# --only mutants,coverage; release 1.5's own configuration draws them over
# every module. The top cannot be kept, so its mutants are drawn too.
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
module = "cfr_*_ram"
reason = "memory wrappers, unchanged from release 1.4"

[[mutants.keep]]
module = "cfr_clock_gate"
reason = "clock gate wrapper, unchanged"
