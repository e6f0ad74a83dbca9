# ============================================================================
# power_window.tcl - per-instance power of the routed block per window
# ============================================================================

# ----------------------------------------------------------------------------
# Routed block at the typical corner
# ----------------------------------------------------------------------------

foreach lef $::env(WINDOW_LEFS) {
    read_lef $lef
}
foreach lib $::env(WINDOW_LIBS) {
    read_liberty $lib
}
read_def $::env(WINDOW_DEF)
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]

# A database before routing has no extracted parasitics: its wires are
# estimated from placement, with the clock nets on the tree's layers.
if {$::env(WINDOW_SPEF) eq "estimate"} {
    source $::env(WINDOW_PLATFORM)/setRC.tcl
    set_wire_rc -clock -layer $::env(WINDOW_CLOCK_LAYER)
    estimate_parasitics -placement
} else {
    read_spef $::env(WINDOW_SPEF)
}

# Pin count before any activity is read
report_activity_annotation > $::env(WINDOW_REPORTS)/pins.txt

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Every window is read into the same session, because the first report_power
# takes minutes and the later ones seconds. A pin that one file leaves out
# keeps the activity of the file before it, so power_window.py compares each
# file's own count with the running total of annotated pins and sends any
# window with such a pin to a session of its own.
set cells [get_cells *]
foreach {name saif folder} $::env(WINDOW_LIST) {
    puts "POWER_WINDOW read $name"
    read_saif -scope $::env(WINDOW_SCOPE) $saif
    puts "POWER_WINDOW read done $name"
    report_activity_annotation > $folder/annotation.txt
    report_power -digits 9 > $folder/groups.txt
    report_power -instances $cells -digits 9 > $folder/instances.txt
    puts "POWER_WINDOW written $name"
}
puts "POWER_WINDOW finished"
