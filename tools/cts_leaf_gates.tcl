# ============================================================================
# cts_leaf_gates.tcl - gates marked as leaves of the router's clock tree
# ============================================================================

# Sourced by flow/gates/tree_plan.tcl with ::tree_leaf_gates set. laypnr's
# tree builder hangs a leaf gate at the registers' level and builds no tree
# below it (set_cts_config -leaf_gates, an option of laypnr's own).
set_cts_config -leaf_gates $::tree_leaf_gates
