# ============================================================================
# route_check.tcl - M7 bands of a routed database left empty
# ============================================================================

# Fails when an M7 band lacks its routing obstruction, or when any wire or
# via metal on M7, of a signal or a supply net, reaches into a band.
# CHECK_BREAK=1 first draws a supply strap into the first band, to see the
# check fail.

source [file join [file dirname [info script]] floorplan.tcl]

read_db $::env(CHECK_ODB)
set block [fp_block]
set m7    [[ord::get_db_tech] findLayer M7]
set bands [lmap band [fp_m7_bands] {lmap x $band {fp_to_dbu $x}}]
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "route check: $text"
}

# A shape from x1 to x2 on M7 that overlaps a band, or an empty string
proc band_hit {x1 x2} {
    foreach band $::bands {
        lassign $band band_x1 band_x2
        if {$x1 < $band_x2 && $band_x1 < $x2} {
            return [format "%.3f to %.3f um" [fp_um $band_x1] [fp_um $band_x2]]
        }
    }
    return ""
}

proc on_m7 {layer via} {
    if {$via eq "NULL"} {
        return [expr {$layer eq $::m7}]
    }
    return [expr {[$via getBottomLayer] eq $::m7 || [$via getTopLayer] eq $::m7}]
}

# ----------------------------------------------------------------------------
# Deliberate fault
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK)} {
    set supply [$block findNet VDD]
    set swire  [lindex [$supply getSWires] 0]
    lassign [lindex $bands 0] band_x1 band_x2
    set die    [$block getDieArea]
    set middle [expr {($band_x1 + $band_x2) / 2}]
    odb::dbSBox_create $swire $m7 [expr {$middle - 24}] [$die yMin] [expr {$middle + 24}] \
        [$die yMax] STRIPE
    puts "route check: a VDD strap was drawn into the band at [fp_um $band_x1] um"
}

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------

set kept {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        lappend kept [list [$box xMin] [$box xMax]]
    }
}
foreach band $bands {
    if {$band ni $kept} {
        fault [format "band at %.3f um has no M7 obstruction" [fp_um [lindex $band 0]]]
    }
}

# ----------------------------------------------------------------------------
# Signal wires
# ----------------------------------------------------------------------------

set shape     [odb::dbShape]
set shapes    [odb::dbWireShapeItr]
set m7_length 0
set hits      0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set via [expr {[$shape isVia] ? [$shape getTechVia] : "NULL"}]
        if {[$shape isVia] && $via eq "NULL"} {
            set via [$shape getVia]
        }
        if {![on_m7 [$shape getTechLayer] $via]} {
            continue
        }
        if {$via eq "NULL"} {
            incr m7_length [expr {max([$shape getDX], [$shape getDY])}]
        }
        set band [band_hit [$shape xMin] [$shape xMax]]
        if {$band ne ""} {
            incr hits
            if {$hits <= 20} {
                fault "net [$net getName] has M7 metal in the band $band"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Supply wires
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer NULL
            } else {
                set via   NULL
                set layer [$box getTechLayer]
            }
            if {![on_m7 $layer $via]} {
                continue
            }
            set band [band_hit [$box xMin] [$box xMax]]
            if {$band ne ""} {
                incr hits
                if {$hits <= 20} {
                    fault "supply net [$net getName] has M7 metal in the band $band"
                }
            }
        }
    }
}
if {$hits > 20} {
    fault "[expr {$hits - 20}] more M7 shapes lie in bands"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts [format "route check: %d bands, %d M7 obstructions, %.1f um of M7 signal wire, %d shapes in bands" \
    [llength $bands] [llength $kept] [fp_um $m7_length] $hits]
if {[llength $faults]} {
    error "route check: [llength $faults] faults"
}
puts "route check: M7 bands empty"
