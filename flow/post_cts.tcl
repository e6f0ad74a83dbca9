# ============================================================================
# post_cts.tcl - macro clocks, scan order, constraints, then repair
# ============================================================================

source [file join [file dirname [info script]] cts_macro_leaves.tcl]
if {[info exists ::env(CTS_UNIT_LEAVES)] && $::env(CTS_UNIT_LEAVES) ne ""} {
    source [file join [file dirname [info script]] cts_unit_leaves.tcl]
}
source [file join [file dirname [info script]] cts_scan_order.tcl]

# The port delays count from the mean arrival at the registers, which only
# exists once the tree is built. SDC_FILE is unset at this stage, so the
# flow passes the path as FLOW_SDC_FILE.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Tree figures
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) -verbose

# Where POWER_RECOVERY_PCT is set, the slack beyond the setup margin goes back
# to smaller cells on that share of the paths that have it.
if {[info exists ::env(POWER_RECOVERY_PCT)] && $::env(POWER_RECOVERY_PCT) ne ""} {
    repair_timing -recover_power $::env(POWER_RECOVERY_PCT) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
}

set_placement_padding -global \
    -left  $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
