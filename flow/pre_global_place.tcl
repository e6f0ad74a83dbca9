# ============================================================================
# pre_global_place.tcl - spare cells, net weights and padding for global placement
# ============================================================================

# A configuration that sets SPARE_CELLS places its islands of spare cells
# first, so that global placement works around them.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}
source [file join [file dirname [info script]] rf_placement.tcl]
source [file join [file dirname [info script]] placement_padding.tcl]
