# ============================================================================
# hold_buffer_room.tcl - strips in front of macro pins end here
# ============================================================================

# The low-density strips in front of the macro pins only steer global
# placement. Detailed placement would take them for hard blockages, also for
# the end caps under them and the later hold buffers, so they are removed
# once global placement is done.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "hold-buffer room: $removed strips released"
