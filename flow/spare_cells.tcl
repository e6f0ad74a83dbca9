# ============================================================================
# spare_cells.tcl - islands of spare cells for metal-only fixes
# ============================================================================

# Sourced ahead of global placement when SPARE_CELLS is set. Islands of one
# fixed set of cells stand on a diamond lattice over the core, so that each
# point of the core lies within SPARE_REACH um (Manhattan) of a lattice
# point; a point that falls on a macro, its halo, a placement blockage or a
# tap moves to the nearest free window of rows. Where the moved islands
# leave a part of the rows out of reach, an island is added there. The
# cells are LOCKED, so that placement, repair and the later stages move
# none of them.
#
# Each island has its own tie cells: every input of its logic cells is tied
# low through spare_iNN_tielo_0, and every input of its flip-flops (clock,
# data, scan enable and scan input) through spare_iNN_tielo_1, so that no
# spare flop is clocked, scanned or on the clock tree. Outputs are left
# unconnected. The logic cells, both tie cells and the first tie's net are
# dont_touch, so that buffer removal and repair leave them; the flip-flops
# and the second tie's net are not, since a dont_touch flop stops the tree
# builder.
#
# Settings (environment):
#   SPARE_CELLS  master and count pairs of one island, e.g. "INVx2 2 BUFx4 1"
#                (the names without the library suffix, which SPARE_VT gives)
#   SPARE_VT     library suffix of every spare, e.g. _ASAP7_75t_L
#   SPARE_REACH  lattice reach in um, the island's own extent not counted
#   SPARE_ROWS   rows that one island spans
#   SPARE_HALO_X, SPARE_HALO_Y  keep-out around each macro in um

# The flow sources its hooks inside a procedure, and the procedures below
# share the script's variables, so the script runs again at global level.
if {[info level] > 0} {
    uplevel #0 [list source [info script]]
    return
}

source [file join [file dirname [info script]] floorplan.tcl]

set spare_block [fp_block]
set spare_db    [ord::get_db]
set spare_dbu   [fp_dbu]

proc spare_fail {message} {
    error "spare cells: $message"
}

# ----------------------------------------------------------------------------
# The island's set, in placing order
# ----------------------------------------------------------------------------

set spare_set {}
foreach {name count} $::env(SPARE_CELLS) {
    set master [$spare_db findMaster ${name}$::env(SPARE_VT)]
    if {$master eq "NULL"} {
        spare_fail "no master ${name}$::env(SPARE_VT)"
    }
    regsub {x[0-9p]+f?$} $name {} kind
    set kind [string tolower $kind]
    for {set i 0} {$i < $count} {incr i} {
        lappend spare_set [list $kind $i $master]
    }
}
foreach {kind index} {tielo 0 tielo 1} {
    set master [$spare_db findMaster TIELOx1$::env(SPARE_VT)]
    if {$master eq "NULL"} {
        spare_fail "no tie cell TIELOx1$::env(SPARE_VT)"
    }
    lappend spare_set [list $kind $index $master]
}

# ----------------------------------------------------------------------------
# Rows and what already stands on them
# ----------------------------------------------------------------------------

set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] \
                            [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
set spare_rows [lsort -integer -index 0 [lsort -integer -index 1 $spare_rows]]
set spare_site  [lindex $spare_rows 0 4]
set spare_row_h [lindex $spare_rows 0 5]

# Obstacles in dbu, kept as x intervals for each row: placed instances
# (macros with their halo, taps) and placement blockages
set halo_x [fp_to_dbu $::env(SPARE_HALO_X)]
set halo_y [fp_to_dbu $::env(SPARE_HALO_Y)]

array set spare_row_at {}
foreach row $spare_rows {
    lappend spare_row_at([lindex $row 0]) $row
}
set spare_row_ys [lsort -integer -unique [lmap row $spare_rows {lindex $row 0}]]

array set spare_taken {}
proc spare_obstacle {x1 y1 x2 y2} {
    foreach y $::spare_row_ys {
        if {$y < $y2 && $y + $::spare_row_h > $y1} {
            lappend ::spare_taken($y) [list $x1 $x2]
        }
    }
}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        spare_obstacle [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                       [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    } else {
        spare_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$spare_block getBlockages] {
    set box [$blockage getBBox]
    spare_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# True when x1..x2 is free on the row at y
proc spare_free_on {y x1 x2} {
    if {![info exists ::spare_taken($y)]} {
        return 1
    }
    foreach span $::spare_taken($y) {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# The row segment at y that holds x1..x2 whole, or {}
proc spare_segment {y x1 x2} {
    if {![info exists ::spare_row_at($y)]} {
        return {}
    }
    foreach row $::spare_row_at($y) {
        if {[lindex $row 1] <= $x1 && [lindex $row 2] >= $x2} {
            return $row
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Packing of one island into SPARE_ROWS rows
# ----------------------------------------------------------------------------

set spare_rows_per_island $::env(SPARE_ROWS)
set spare_total 0
set spare_widest 0
foreach cell $spare_set {
    set width [[lindex $cell 2] getWidth]
    incr spare_total $width
    set spare_widest [expr {max($spare_widest, $width)}]
}
# Window width in sites: the cells packed first-fit into the rows
set spare_window [expr {int(ceil(double($spare_total) / $spare_rows_per_island / $spare_site)) + \
                        int(ceil(double($spare_widest) / $spare_site))}]
set spare_window_w [expr {$spare_window * $spare_site}]

# Cell offsets inside the window: {row x} for each cell of spare_set
set spare_offsets {}
set fill [lrepeat $spare_rows_per_island 0]
foreach cell $spare_set {
    set width [[lindex $cell 2] getWidth]
    set placed 0
    for {set r 0} {$r < $spare_rows_per_island} {incr r} {
        if {[lindex $fill $r] + $width <= $spare_window_w} {
            lappend spare_offsets [list $r [lindex $fill $r]]
            lset fill $r [expr {[lindex $fill $r] + $width}]
            set placed 1
            break
        }
    }
    if {!$placed} {
        spare_fail "the island's cells do not fit $spare_rows_per_island rows of $spare_window sites"
    }
}

# A free window whose centre is nearest to (cx, cy) in dbu, searched over
# rows in order of distance and over sites outwards; returns the lower left
# corner {x y}
proc spare_window_near {cx cy} {
    set w $::spare_window_w
    set k $::spare_rows_per_island
    set h [expr {$k * $::spare_row_h}]
    set ys $::spare_row_ys
    set starts {}
    for {set i 0} {$i + $k <= [llength $ys]} {incr i} {
        set y [lindex $ys $i]
        if {[lindex $ys [expr {$i + $k - 1}]] != $y + $h - $::spare_row_h} {
            continue
        }
        lappend starts [list [expr {abs($y + $h / 2 - $cy)}] $y]
    }
    set best {}
    set best_d 0
    set origin [lindex $::spare_rows 0 1]
    set x0 [expr {$origin + round(double($cx - $w / 2 - $origin) / $::spare_site) * $::spare_site}]
    foreach start [lsort -integer -index 0 $starts] {
        lassign $start dy y
        if {$best ne {} && $dy >= $best_d} {
            break
        }
        for {set step 0} {$step < 8000} {incr step} {
            set dx [expr {$step * $::spare_site}]
            if {$best ne {} && $dy + $dx >= $best_d} {
                break
            }
            set found 0
            foreach x [list [expr {$x0 + $dx}] [expr {$x0 - $dx}]] {
                set ok 1
                for {set r 0} {$ok && $r < $k} {incr r} {
                    set ry [expr {$y + $r * $::spare_row_h}]
                    if {[spare_segment $ry $x [expr {$x + $w}]] eq {} ||
                        ![spare_free_on $ry $x [expr {$x + $w}]]} {
                        set ok 0
                    }
                }
                if {$ok} {
                    set d [expr {$dy + abs($x + $w / 2 - $cx)}]
                    if {$best eq {} || $d < $best_d} {
                        set best [list $x $y]
                        set best_d $d
                    }
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Lattice, moved islands and added islands
# ----------------------------------------------------------------------------

lassign [fp_rect_um [$spare_block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set reach $::env(SPARE_REACH)

# Staggered lattice: rows y_step apart with points x_step apart, every other
# row shifted by half a step, which leaves no point farther than
# (x_step / 2 + y_step) / 2 from the nearest lattice point. Of the row and
# column counts that keep this within the reach, the one with fewest points.
set width  [expr {$core_x2 - $core_x1}]
set height [expr {$core_y2 - $core_y1}]
set lattice {}
for {set rows_n 1} {$rows_n <= 40} {incr rows_n} {
    set y_step [expr {$height / $rows_n}]
    for {set cols_n 1} {$cols_n <= 40} {incr cols_n} {
        set x_step [expr {$width / $cols_n}]
        if {($x_step / 2.0 + $y_step) / 2.0 <= $reach} {
            break
        }
    }
    if {($x_step / 2.0 + $y_step) / 2.0 > $reach} {
        continue
    }
    set points 0
    for {set j 0} {$j <= $rows_n} {incr j} {
        incr points [expr {($j % 2) ? $cols_n : $cols_n + 1}]
    }
    if {$lattice eq {} || $points < [lindex $lattice 0]} {
        set lattice [list $points $rows_n $cols_n]
    }
}
if {$lattice eq {}} {
    spare_fail "no lattice within a reach of $reach um"
}
lassign $lattice points rows_n cols_n
set y_step [expr {$height / $rows_n}]
set x_step [expr {$width / $cols_n}]
set targets {}
for {set j 0} {$j <= $rows_n} {incr j} {
    set y [expr {$core_y1 + $j * $y_step}]
    set shift [expr {($j % 2) ? $x_step / 2.0 : 0.0}]
    for {set i 0} {$i <= $cols_n} {incr i} {
        set x [expr {$core_x1 + $shift + $i * $x_step}]
        if {$x > $core_x2 + 1e-6} {
            continue
        }
        lappend targets [list $x $y]
    }
}

set islands {}
proc spare_add_island {x y} {
    set corner [spare_window_near [fp_to_dbu $x] [fp_to_dbu $y]]
    if {$corner eq {}} {
        spare_fail "no free window of rows near ($x, $y)"
    }
    lassign $corner wx wy
    set cx [expr {$wx + $::spare_window_w / 2}]
    set cy [expr {$wy + $::spare_rows_per_island * $::spare_row_h / 2}]
    foreach island $::islands {
        if {[lindex $island 0] == $wx && [lindex $island 1] == $wy} {
            return
        }
    }
    lappend ::islands [list $wx $wy $cx $cy]
    spare_obstacle $wx $wy [expr {$wx + $::spare_window_w}] \
                   [expr {$wy + $::spare_rows_per_island * $::spare_row_h}]
}

foreach target $targets {
    spare_add_island {*}$target
}

# Reach over the rows, on sample points 1 um apart along every fourth row's
# centre line: the point farthest out of reach of every island gets an
# island of its own, until none is left
set sample_um 1.0
set added 0
for {set pass 0} {$pass < 50} {incr pass} {
    set worst {}
    set worst_d 0
    foreach row $spare_rows {
        lassign $row ry rx1 rx2
        if {(($ry - [lindex $spare_rows 0 0]) / $spare_row_h) % 4 != 0} {
            continue
        }
        set py [expr {$ry + $spare_row_h / 2}]
        for {set px [expr {$rx1 + $spare_site}]} {$px < $rx2} \
            {set px [expr {$px + int($sample_um * $spare_dbu)}]} {
            set d 1e12
            foreach island $islands {
                set e [expr {abs($px - [lindex $island 2]) + abs($py - [lindex $island 3])}]
                if {$e < $d} {
                    set d $e
                }
            }
            if {$d > $reach * $spare_dbu && $d > $worst_d} {
                set worst [list $px $py]
                set worst_d $d
            }
        }
    }
    if {$worst eq {}} {
        break
    }
    spare_add_island [fp_um [lindex $worst 0]] [fp_um [lindex $worst 1]]
    incr added
}
if {$worst ne {}} {
    spare_fail "rows still out of reach after $added added islands"
}

# ----------------------------------------------------------------------------
# Cells, ties and power
# ----------------------------------------------------------------------------

# Islands numbered from the south-west, row by row
set islands [lsort -integer -index 2 $islands]
set islands [lsort -integer -index 3 $islands]

set count 0
set island_index 0
foreach island $islands {
    lassign $island wx wy
    set prefix [format "spare_i%02d" $island_index]
    set insts {}
    foreach cell $spare_set offset $spare_offsets {
        lassign $cell kind index master
        lassign $offset r dx
        set name ${prefix}_${kind}_$index
        set inst [odb::dbInst_create $spare_block $master $name]
        if {$inst eq "NULL"} {
            spare_fail "could not create $name"
        }
        set y [expr {$wy + $r * $spare_row_h}]
        set row [spare_segment $y [expr {$wx + $dx}] [expr {$wx + $dx + [$master getWidth]}]]
        $inst setOrient [lindex $row 3]
        $inst setLocation [expr {$wx + $dx}] $y
        $inst setPlacementStatus LOCKED
        dict set insts $kind $index $inst
        incr count
    }
    # Tie nets
    set logic_tie [dict get $insts tielo 0]
    set flop_tie  [dict get $insts tielo 1]
    set logic_net [odb::dbNet_create $spare_block ${prefix}_lo_0]
    set flop_net  [odb::dbNet_create $spare_block ${prefix}_lo_1]
    [$logic_tie findITerm L] connect $logic_net
    [$flop_tie findITerm L] connect $flop_net
    dict for {kind members} $insts {
        if {$kind eq "tielo"} {
            continue
        }
        dict for {index inst} $members {
            set flop [expr {[$inst findITerm CLK] ne "NULL"}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                $iterm connect [expr {$flop ? $flop_net : $logic_net}]
            }
            if {!$flop} {
                $inst setDoNotTouch 1
            }
        }
    }
    $logic_tie setDoNotTouch 1
    $flop_tie setDoNotTouch 1
    $logic_net setDoNotTouch 1
    incr island_index
}
global_connect

# Every spare on its supply nets
foreach inst [$spare_block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            spare_fail "[$inst getName] has no supply on $pin"
        }
    }
}

puts [format "spare cells: %d islands (%d added for reach), %d cells, %d a island, window %.3f x %.3f um, reach %.1f um" \
    [llength $islands] $added $count [llength $spare_set] [fp_um $spare_window_w] \
    [fp_um [expr {$spare_rows_per_island * $spare_row_h}]] $reach]
