# ============================================================================
# metal_fix_load.tcl - fixed DEF into the flow's database
# ============================================================================

foreach lef $::env(FIX_LEFS) {
    read_lef $lef
}
read_def $::env(FIX_DEF)

# The DEF carries no routing obstructions: the M7 bands come back as the
# floorplan drew them.
source [file join [file dirname [info script]] m7_reservation.tcl]

write_db $::env(FIX_ODB)
puts "metal fix load: [llength [[ord::get_db_block] getNets]] nets written to $::env(FIX_ODB)"
