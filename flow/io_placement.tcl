# ============================================================================
# io_placement.tcl - port places on the west, east and south edges
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

set block [fp_block]
lassign [fp_rect_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2

proc ports_like {pattern} {
    set names {}
    foreach bterm [[fp_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc tracks_of {layer axis} {
    set grid [[fp_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        return [lmap value [$grid getGridX] {fp_um $value}]
    }
    return [lmap value [$grid getGridY] {fp_um $value}]
}

proc nearest {values target} {
    set best [lindex $values 0]
    foreach value $values {
        if {abs($value - $target) < abs($best - $target)} {
            set best $value
        }
    }
    return $best
}

# Spreads names in order between from and to, each on the nearest track
proc spread {names from to tracks} {
    set count [llength $names]
    set places {}
    set taken {}
    for {set index 0} {$index < $count} {incr index} {
        set target [expr {$count == 1 ? ($from + $to) / 2.0 \
                                      : $from + ($to - $from) * $index / ($count - 1.0)}]
        set track [nearest $tracks $target]
        if {[lsearch -exact $taken $track] >= 0} {
            error "ports [join $names] do not fit between $from and $to"
        }
        lappend taken $track
        lappend places [lindex $names $index] $track
    }
    return $places
}

proc put {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set placed {}

# ----------------------------------------------------------------------------
# West: clock, reset and input stream, around the middle of the edge
# ----------------------------------------------------------------------------

# The clock enters at the middle of the edge, with the control bits and the
# reset beside it and the data bus in index order below and above.
set data [ports_like s_axis_tdata*]
set half [expr {[llength $data] / 2}]
set west [concat [lrange $data 0 [expr {$half - 1}]] \
                 [ports_like s_axis_tvalid] [ports_like s_axis_tuser] [ports_like s_axis_tlast] \
                 [ports_like clk] [ports_like rst_n] \
                 [lrange $data $half end]]
set height [expr {$die_y2 - $die_y1}]
foreach {name y} [spread $west [expr {$die_y1 + 0.15 * $height}] [expr {$die_y1 + 0.85 * $height}] \
                      [tracks_of M4 y]] {
    put $name M4 $die_x1 $y
    lappend placed $name
}

# ----------------------------------------------------------------------------
# East: output stream, along the lower half next to the egress
# ----------------------------------------------------------------------------

set east [concat [ports_like m_axis_tdata*] [ports_like m_axis_tvalid] \
                 [ports_like m_axis_tuser] [ports_like m_axis_tlast]]
foreach {name y} [spread $east [expr {$die_y1 + 0.08 * $height}] [expr {$die_y1 + 0.50 * $height}] \
                      [tracks_of M4 y]] {
    put $name M4 $die_x2 $y
    lappend placed $name
}

# ----------------------------------------------------------------------------
# South: scan chains, one pair of ports at the middle of each chain's stripe
# ----------------------------------------------------------------------------

# The chains are stitched in eight stripes of equal flop count from west to
# east, and each runs up and back down its stripe. Ports over a window RAM
# reach the logic on M5, which passes over the macros.
lassign [fp_rect_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

set m5_tracks  [tracks_of M5 x]
set scan_in    [ports_like scan_in*]
set scan_out   [ports_like scan_out*]
set chains     [llength $scan_in]
set width      [expr {$core_x2 - $core_x1}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set centre [expr {$core_x1 + ($chain + 0.5) * $width / $chains}]
    put [lindex $scan_in $chain]  M5 [nearest $m5_tracks [expr {$centre - 0.6}]] $die_y1
    put [lindex $scan_out $chain] M5 [nearest $m5_tracks [expr {$centre + 0.6}]] $die_y1
    lappend placed [lindex $scan_in $chain] [lindex $scan_out $chain]
}
foreach name [ports_like scan_en] {
    put $name M5 [nearest $m5_tracks [expr {($core_x1 + $core_x2) / 2.0}]] $die_y1
    lappend placed $name
}

# ----------------------------------------------------------------------------
# Every port has its place
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        error "port [$bterm getName] has no edge in the floorplan"
    }
}
puts "placed [llength $placed] ports"
