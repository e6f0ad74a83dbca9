# ============================================================================
# m7_reservation.tcl - M7 bands kept free for buses across the block
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

# The surrounding design routes its neighbour-path buses north to south over
# the block on M7. Each band is a routing obstruction over the full die
# height, so that neither the router nor the power grid uses its tracks.
set block [fp_block]
set m7    [[ord::get_db_tech] findLayer M7]
lassign [fp_rect_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

foreach band [fp_m7_bands] {
    lassign $band x1 x2
    odb::dbObstruction_create $block $m7 [fp_to_dbu $x1] [fp_to_dbu $die_y1] \
        [fp_to_dbu $x2] [fp_to_dbu $die_y2]
}

set tracks [llength [[$block findTrackGrid $m7] getGridX]]
set bands  [llength [fp_m7_bands]]
set kept   [expr {$bands * $::env(M7_BAND_TRACKS)}]
puts [format "M7 reservation: %d bands of %d tracks every %d, %d of %d tracks (%.1f%%)" \
    $bands $::env(M7_BAND_TRACKS) $::env(M7_BAND_PERIOD_TRACKS) $kept $tracks \
    [expr {100.0 * $kept / $tracks}]]
