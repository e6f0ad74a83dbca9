# ============================================================================
# post_cts.tcl - tree repair, then the gating margin against placement
# ============================================================================

source [file join $::env(DESIGN_HOME) flow post_cts.tcl]
source [file join [file dirname [info script]] clock_gates.tcl]

# ----------------------------------------------------------------------------
# Record and margin
# ----------------------------------------------------------------------------

# The stage fails, so that no 4_cts.odb is written, when a gating check or a
# pick loop path lost more than GATE_SLACK_MARGIN against placement, a
# register gate stands farther than GATE_REACH from its bank or a memory
# hangs under a register gate.
set ::gate_tree_record [file join $::env(REPORTS_DIR) gates_cts.json]
gate_record cts $::gate_tree_record 1
set ::gate_margin_args {}
foreach {variable option} {GATE_JUDGE_BELOW --judge-below GATE_FLOOR --floor} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend ::gate_margin_args $option $::env($variable)
    }
}
set ::gate_margin_status [catch {
    exec python3 [file join $::env(DESIGN_HOME) scripts gate_margin.py] \
        --placed [file join $::env(REPORTS_DIR) gates_place.json] --tree $::gate_tree_record \
        --margin $::env(GATE_SLACK_MARGIN) --reach $::env(GATE_REACH) {*}$::gate_margin_args 2>@1
} ::gate_margin_text]
puts $::gate_margin_text
if {$::gate_margin_status} {
    error "clock gates: the tree fails its gating margin against placement"
}
