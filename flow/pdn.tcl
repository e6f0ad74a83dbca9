# ============================================================================
# pdn.tcl - supply rails, M8 and M9 mesh and macro connections
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]
source [file join [file dirname [info script]] m7_reservation.tcl]

set block [fp_block]
lassign [fp_rect_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# One M9 pair, VDD to the west, stands in the middle of each gap between
# reserved M7 bands. Its via stacks pass M7 there, so the bands stay empty.
# A strap's offset counts from the core edge to the strap's centre.
set pairs     [fp_m9_pair_centres]
set m9_pitch  [expr {[lindex $pairs 1] - [lindex $pairs 0]}]
set m9_offset [expr {[tcl::mathop::+ {*}[lindex [fp_m9_pair_straps [lindex $pairs 0]] 0]] / 2.0 - $core_x1}]

# The M8 straps run midway between two rails. Over a rail they stop pdngen
# from stacking vias to the neighbouring rails of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $::env(M8_STRAP_SPACING) \
    -pitch $::env(M8_STRAP_PITCH) -offset $::env(M8_STRAP_OFFSET) -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_SPACING) \
    -pitch $m9_pitch -offset $m9_offset -extend_to_boundary

# The default via arrays of the stacks break the V6 and V8 cut spacing rules
# (34 nm against 45 nm on V6), so their cut pitch is set wider. The wider
# pitch leaves the other cut layers at their own minimum.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The M4 supply stripes of each macro reach the M9 pair above it through
# via stacks. Macro placement puts a whole pair over every macro. The grid
# has no halo, because the halo of one of two abutting macros would take the
# straps over the edge of the other. The rows already end short of them.
set masters [lsort -unique [lmap inst [fp_macros] {[$inst getMaster] getName}]]
define_pdn_grid -name macros -macro -cells $masters -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.078 0.078}
