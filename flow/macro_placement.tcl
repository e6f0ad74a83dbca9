# ============================================================================
# macro_placement.tcl - macro places and room for hold buffers
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

set block [fp_block]
lassign [fp_rect_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

set site_width [fp_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [fp_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set m4_grid    [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks  [lmap y [$m4_grid getGridY] {fp_um $y}]
set m4_origin  [lindex $m4_tracks 0]
set m4_pitch   [expr {[lindex $m4_tracks 1] - $m4_origin}]

# ----------------------------------------------------------------------------
# Plan, in um from the core's west edge
# ----------------------------------------------------------------------------

# The sizes behind these figures are derived in the floorplan document. A
# release with an outline of its own sets them in its floorplan settings.
proc plan_um {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set window_pair_west  [plan_um WINDOW_PAIR_WEST 32.0]
set window_pair_east  [expr {$core_x2 - $core_x1 - [plan_um WINDOW_PAIR_EAST 34.0]}]
set lanes_west        [plan_um LANES_WEST 32.0]
set lanes_east        [plan_um LANES_EAST 133.0]
set pulse_ram_gap     [plan_um PULSE_RAM_GAP 4.0]

# ----------------------------------------------------------------------------
# Grid and snapping
# ----------------------------------------------------------------------------

proc snap_x {x} {
    global core_x1 site_width
    return [expr {$core_x1 + round(($x - $core_x1) / $site_width) * $site_width}]
}

proc next_site {x} {
    global core_x1 site_width
    return [expr {$core_x1 + ceil(($x - $core_x1) / $site_width - 1e-6) * $site_width}]
}

# A macro stands on a row boundary, and its first signal pin on an M4 track.
# direction is 1 to search upwards from y, -1 downwards.
proc snap_y {master y direction} {
    global core_y1 row_height m4_origin m4_pitch
    set pin_offset [pin_centre_offset $master]
    set step  [expr {round(($y - $core_y1) / $row_height)}]
    for {set tries 0} {$tries < 64} {incr tries} {
        set candidate [expr {$core_y1 + $step * $row_height}]
        set phase [expr {fmod($candidate + $pin_offset - $m4_origin, $m4_pitch)}]
        if {abs($phase) < 1e-4 || abs($phase - $m4_pitch) < 1e-4} {
            return [expr {round($candidate * 1000.0) / 1000.0}]
        }
        incr step $direction
    }
    error "no row boundary near $y puts the pins of [$master getName] on M4 tracks"
}

proc pin_centre_offset {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                return [expr {[fp_um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
            }
        }
    }
    error "[$master getName] has no signal pin"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [fp_um [$master getWidth]] [fp_um [$master getHeight]]]
}

# True when the macro spanning x1 to x2 lies under both straps of an M9 pair,
# so that its M4 supply stripes reach VDD and VSS through via stacks.
proc under_m9_pair {x1 x2} {
    foreach centre [fp_m9_pair_centres] {
        lassign [fp_m9_pair_straps $centre] vdd vss
        if {[lindex $vdd 0] >= $x1 && [lindex $vss 1] <= $x2} {
            return 1
        }
    }
    return 0
}

# True when no M9 strap crosses an edge of the macro spanning x1 to x2, with
# the clearance M9_STRAP_EDGE_CLEAR (um). Without the setting any strap may.
# A strap at the pin edge lands its via stacks beside the M5 obstruction
# that route_pin_access.tcl lays over the pin column, closer than M5's
# spacing.
proc clear_of_straps {x1 x2} {
    if {![info exists ::env(M9_STRAP_EDGE_CLEAR)] || $::env(M9_STRAP_EDGE_CLEAR) eq ""} {
        return 1
    }
    set clearance $::env(M9_STRAP_EDGE_CLEAR)
    foreach centre [fp_m9_pair_centres] {
        foreach strap [fp_m9_pair_straps $centre] {
            lassign $strap left right
            foreach edge [list $x1 $x2] {
                if {$left - $clearance < $edge && $right + $clearance > $edge} {
                    return 0
                }
            }
        }
    }
    return 1
}

# Moves a row of macros, west edge at x, by the least number of sites that
# puts every one of them under an M9 pair. Each macro starts on the first
# site at or after the east edge of the one before, since the macro widths
# are no whole number of sites. Moves go east only, west only or both ways
# (towards 1, -1 or 0), so that the logic in front of the pins keeps its
# planned width.
proc onto_m9_pairs {x widths {towards 0}} {
    global site_width
    set signs [expr {$towards == 0 ? {1 -1} : $towards}]
    for {set steps 0} {$steps < 400} {incr steps} {
        foreach sign $signs {
            set start [snap_x [expr {$x + $sign * $steps * $site_width}]]
            set left  $start
            set fits  1
            foreach width $widths {
                if {![under_m9_pair $left [expr {$left + $width}]]
                    || ![clear_of_straps $left [expr {$left + $width}]]} {
                    set fits 0
                    break
                }
                set left [next_site [expr {$left + $width}]]
            }
            if {$fits} {
                return $start
            }
        }
    }
    error "no place near $x puts the macros under M9 pairs"
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-24s at %8.3f %8.3f %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $orientation]
}

# ----------------------------------------------------------------------------
# Macros by master
# ----------------------------------------------------------------------------

set window_rams [fp_instances_of fakeregfile_128x64]
set kernel_rams [fp_instances_of fakeram7_256x32]
set active_rams [fp_instances_of fakeregfile_64x64]
set pulse_rams  [fp_instances_of fakeram7_64x28]

if {[llength $window_rams] != 4 || [llength $kernel_rams] < 1 ||
    [llength $active_rams] != 1 || [llength $pulse_rams] != 1} {
    error "macro count differs from the plan: [llength $window_rams] window,\
           [llength $kernel_rams] kernel, [llength $active_rams] active-set,\
           [llength $pulse_rams] pulse"
}

set kernel_rams [lsort -command {apply {{a b} {
    expr {[fp_index_in_name [$a getName] lane] - [fp_index_in_name [$b getName] lane]}
}}} $kernel_rams]

# ----------------------------------------------------------------------------
# South edge: window RAMs in two back-to-back pairs
# ----------------------------------------------------------------------------

# The outer macro of each pair faces the west or east units, the inner one
# the pulse adder and the bank multiplexers between the pairs.
lassign [macro_size [lindex $window_rams 0]] window_width window_height
set window_master [[lindex $window_rams 0] getMaster]
set window_y [snap_y $window_master $core_y1 1]

set pair_west [onto_m9_pairs [expr {$core_x1 + $window_pair_west}] \
    [list $window_width $window_width] 1]
place [lindex $window_rams 0] $pair_west $window_y R0
place [lindex $window_rams 1] [next_site [expr {$pair_west + $window_width}]] $window_y MY

set pair_east [onto_m9_pairs [expr {$core_x1 + $window_pair_east - 2 * $window_width - $site_width}] \
    [list $window_width $window_width] -1]
place [lindex $window_rams 2] $pair_east $window_y R0
place [lindex $window_rams 3] [next_site [expr {$pair_east + $window_width}]] $window_y MY

# ----------------------------------------------------------------------------
# North edge: kernel RAMs flanking the lanes
# ----------------------------------------------------------------------------

# With one lane its RAM stands at the west flank. The plan has no place for
# a third kernel RAM.
if {[llength $kernel_rams] > 2} {
    error "the floorplan places two kernel RAMs, the netlist has [llength $kernel_rams]"
}
foreach inst $kernel_rams flank {west east} {
    if {$inst eq ""} {
        continue
    }
    lassign [macro_size $inst] width height
    set y [snap_y [$inst getMaster] [expr {$core_y2 - $height}] -1]
    if {$flank eq "west"} {
        set x [onto_m9_pairs [expr {$core_x1 + $lanes_west}] [list $width]]
        set orientation MY
    } else {
        set x [onto_m9_pairs [expr {$core_x1 + $lanes_east - $width}] [list $width]]
        set orientation R0
    }
    place $inst $x $y $orientation
}

# ----------------------------------------------------------------------------
# North-east corner: active-set RAM, pins towards the solver
# ----------------------------------------------------------------------------

set active [lindex $active_rams 0]
lassign [macro_size $active] width height
set x [onto_m9_pairs [expr {$core_x2 - $width}] [list $width] -1]
place $active $x [snap_y [$active getMaster] [expr {$core_y2 - $height}] -1] R0

# ----------------------------------------------------------------------------
# Pulse RAM: above the window pairs, between them
# ----------------------------------------------------------------------------

# Its pins face the south-centre logic at the height where no other macro
# stands, since between the pairs they would face window RAM pins across
# less than 30 um.
set pulse [lindex $pulse_rams 0]
lassign [macro_size $pulse] width height
set centre [expr {($pair_west + 2 * $window_width + $pair_east) / 2.0}]
set x [onto_m9_pairs [expr {$centre - $width / 2.0}] [list $width]]
set y [snap_y [$pulse getMaster] [expr {$window_y + $window_height + $pulse_ram_gap}] 1]
place $pulse $x $y MY

# ----------------------------------------------------------------------------
# Room for hold buffers in front of the pins
# ----------------------------------------------------------------------------

# Every macro input needs about five hold buffers close to its pin. A strip
# in front of each pin edge is held at a low placement density, so that the
# placer leaves that area free for them.
set buffer_master  [[ord::get_db] findMaster $::env(HOLD_BUFFER_MASTER)]
set buffer_area    [expr {[fp_um [$buffer_master getWidth]] * [fp_um [$buffer_master getHeight]]}]
set strip_density  $::env(PIN_STRIP_DENSITY)
set halo_x         $::env(MACRO_ROWS_HALO_X)

foreach inst [fp_macros] {
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    lassign [fp_rect_um [$inst getBBox]] x1 y1 x2 y2
    set free_share [expr {1.0 - $strip_density / 100.0}]
    set depth [expr {max(2.0, $::env(HOLD_BUFFERS_PER_INPUT) * $inputs * $buffer_area \
                              / ($free_share * ($y2 - $y1)))}]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {$x2 + $halo_x}] $y1 [expr {$x2 + $halo_x + $depth}] $y2]
    } else {
        set strip [list [expr {$x1 - $halo_x - $depth}] $y1 [expr {$x1 - $halo_x}] $y2]
    }
    set blockage [odb::dbBlockage_create $block {*}[lmap value $strip {fp_to_dbu $value}]]
    $blockage setMaxDensity $strip_density
    puts [format "hold-buffer strip of %-40s %2d inputs, %5.2f um deep at %d%%" \
        [$inst getName] $inputs $depth $strip_density]
}
