# ============================================================================
# pre_cts.tcl - placement record, then the macro clocks
# ============================================================================

source [file join [file dirname [info script]] clock_gates.tcl]

# ----------------------------------------------------------------------------
# Placement record
# ----------------------------------------------------------------------------

# The placed database with the floorplan's latencies, as placement timed it
estimate_parasitics -placement
gate_record place [file join $::env(REPORTS_DIR) gates_place.json]
gate_unset_latencies

# ----------------------------------------------------------------------------
# Clock wires and macro clock pins
# ----------------------------------------------------------------------------

source [file join $::env(DESIGN_HOME) flow cts_macro_clocks.tcl]
