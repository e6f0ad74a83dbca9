# ============================================================================
# fix_paths.tcl - paths through the output range fix, at one corner
# ============================================================================

# One session at one corner in func, timed as finish_timing.tcl times the
# routed layout. The endpoints are the port registers of m_axis_tdata and
# the loads of !status_2, which the fix joins; the same endpoints are read
# on release 1.3's layout.

set report $::env(REPORT_FILE)
set corner $::env(REPORT_CORNER)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) penkridge_cfr.func.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set endpoints {}
foreach inst [$block getInsts] {
    if {[string match {u_egress.m_axis_t*} [$inst getName]]} {
        lappend endpoints "[$inst getName]/D"
    }
}
set status [$block findNet $::env(FIX_STATUS_NET)]
foreach iterm [$status getITerms] {
    if {[$iterm isInputSignal]} {
        lappend endpoints [$iterm getName]
    }
}

set out [open $report w]
puts $out [format "%-48s %10s %10s" endpoint "setup ps" "hold ps"]
foreach endpoint [lsort -dictionary $endpoints] {
    set pin [get_pins $endpoint]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $out [format "%-48s %10.1f %10.1f" $endpoint $setup $hold]
}
close $out
puts "fix paths: written $report"
