# ============================================================================
# route_pin_access.tcl - macro pins reached along M4, macro gaps opened
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

set block  [fp_block]
set tech   [ord::get_db_tech]
set macros [fp_macros]

# ----------------------------------------------------------------------------
# Gaps between macros
# ----------------------------------------------------------------------------

# Back-to-back macros that start on the next site after their neighbour
# stand a few nanometres apart, closer than their obstructions may on M1 to
# M4. The eastern one of such a pair moves east by whole sites until the gap
# holds the widest spacing of those layers. The rows end well short of both.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set least_gap  0
foreach name {M1 M2 M3 M4} {
    set least_gap [expr {max($least_gap, [[$tech findLayer $name] getSpacing])}]
}

foreach west $macros {
    foreach east $macros {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        if {$west eq $east || $gap <= 0 || $gap >= $least_gap
            || [$west_box yMax] <= [$east_box yMin] || [$east_box yMax] <= [$west_box yMin]} {
            continue
        }
        set steps [expr {int(ceil(double($least_gap - $gap) / $site_width))}]
        lassign [$east getLocation] x y
        $east setPlacementStatus PLACED
        $east setLocation [expr {$x + $steps * $site_width}] $y
        $east setPlacementStatus FIRM
        puts [format "pin access: %s moved %.3f um east, %.3f um from %s" [$east getName] \
            [fp_um [expr {$steps * $site_width}]] [fp_um [expr {$gap + $steps * $site_width}]] \
            [$west getName]]
    }
}

# ----------------------------------------------------------------------------
# M5 over the macro pins
# ----------------------------------------------------------------------------

# The macros' M4 pins stand 24 nm short of their M4 supply stripes. A via
# dropped from M5 onto such a pin lands with an M4 enclosure that reaches
# the stripe, so M5 is obstructed over each pin column, one M5 pitch wider
# on both sides, and the router comes in along M4 from outside.
set m5      [$tech findLayer M5]
set reach   [$m5 getPitch]
set columns 0
foreach inst $macros {
    set x1 ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set box [$iterm getBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    if {$x1 eq "" || $x2 - $x1 > 4 * $reach} {
        error "pin access: the pins of [$inst getName] do not stand in one column"
    }
    odb::dbObstruction_create $block $m5 [expr {$x1 - $reach}] $y1 [expr {$x2 + $reach}] $y2
    incr columns
}
puts "pin access: M5 obstructed over $columns macro pin columns"
