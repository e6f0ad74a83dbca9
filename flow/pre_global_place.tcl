# ============================================================================
# pre_global_place.tcl - net weights and padding for global placement
# ============================================================================

source [file join [file dirname [info script]] rf_placement.tcl]
source [file join [file dirname [info script]] placement_padding.tcl]
