# ============================================================================
# floorplan.tcl - scan swap, then the clock gates' placement latencies
# ============================================================================

source [file join $::env(DESIGN_HOME) flow scan_swap.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

# The latencies go into the floorplan's SDC, which every placement step and
# the tree step read. The tree step takes them off again before the tree.
file mkdir $::env(REPORTS_DIR)
gate_set_latencies [file join $::env(REPORTS_DIR) gate_latency.tsv]
