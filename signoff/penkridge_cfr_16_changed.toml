# ============================================================================
# penkridge_cfr_16_changed.toml - mutants and coverage of release 1.6's gates
# ============================================================================

# Release 1.6 gates the clocks of every unit but the window bank and the
# candidate file. Mutants are drawn and coverage is counted in the changed
# modules and the top alone, with --only mutants,coverage; release 1.6's own
# configuration draws them over every module. The wrappers of the window,
# kernel and pulse RAMs have no instances of their own to keep.
include = "signoff/penkridge_cfr_16.toml"
name    = "penkridge_cfr_16_changed"

[[mutants.keep]]
module = "cfr_window_bank"
reason = "unchanged from release 1.5"

[[mutants.keep]]
module = "cfr_candidate_rf"
reason = "unchanged from release 1.5, its gates are release 1.1's"

[[mutants.keep]]
module = "cfr_active_ram"
reason = "memory wrapper, unchanged from release 1.5"

[[mutants.keep]]
module = "cfr_clock_gate"
reason = "clock gate wrapper, unchanged"

# Coverage of the changed modules alone

[[coverage.exclude]]
module = "cfr_window_bank"
reason = "unchanged from release 1.5"

[[coverage.exclude]]
module = "cfr_candidate_rf"
reason = "unchanged from release 1.5"

# Release 1.5's cases and the resets in the gated units' phases. The design's
# bench already runs release 1.5's cases, so only the new case is added.
[[extra_bench]]
top      = "penkridge_cfr_tb"
files    = ["tb/penkridge_cfr_tb.sv"]
plusargs = ["+test=r16/reset_phases"]

# The egress's word register must not load between packets. Its survivor in
# release 1.5 (issue_read stuck at 1 in read_1) changes no beat, only the
# held word, which this bench checks after every status packet.
[[extra_bench]]
top      = "egress_hold_tb"
files    = ["tb/penkridge_cfr_tb.sv", "tb/egress_hold_tb.sv"]
plusargs = ["+test=r14/workload", "+test=r14/reset", "+test=r16/reset_phases"]
