# ============================================================================
# floorplan.tcl - geometry and queries shared by the floorplan hooks
# ============================================================================

proc fp_block {} {
    return [ord::get_db_block]
}

proc fp_dbu {} {
    return [[fp_block] getDbUnitsPerMicron]
}

proc fp_um {value} {
    return [expr {double($value) / [fp_dbu]}]
}

proc fp_to_dbu {value} {
    return [expr {int(round($value * [fp_dbu]))}]
}

proc fp_rect_um {box} {
    return [list [fp_um [$box xMin]] [fp_um [$box yMin]] [fp_um [$box xMax]] [fp_um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Macros and units
# ----------------------------------------------------------------------------

# Instances of one master, in the dictionary order of their names
proc fp_instances_of {master_name} {
    set found {}
    foreach inst [[fp_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc fp_macros {} {
    set found {}
    foreach inst [[fp_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# The number that a generate loop gave the hierarchy level named like word
proc fp_index_in_name {name word} {
    if {[regexp "${word}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
        return $index
    }
    return -1
}

# Hierarchy prefix of an instance, up to and including the level that
# matches word (for example lane[1].u_lane of a kernel RAM)
proc fp_prefix_to {name word} {
    set levels [split [string map {/ .} $name] .]
    set prefix {}
    foreach level $levels {
        lappend prefix $level
        if {[string match *${word}* $level]} {
            break
        }
    }
    return [join $prefix .]
}

# ----------------------------------------------------------------------------
# M7 reservation and M9 straps
# ----------------------------------------------------------------------------

# Reserved M7 bands as {x1 x2} in um. A band covers whole tracks, from the
# first track's left wire edge to the last track's right wire edge, so a
# wire of the surrounding design on the next track keeps its spacing.
proc fp_m7_bands {} {
    set block  [fp_block]
    set layer  [[ord::get_db_tech] findLayer M7]
    set grid   [$block findTrackGrid $layer]
    set tracks [lmap x [$grid getGridX] {fp_um $x}]
    set half   [expr {[fp_um [$layer getWidth]] / 2.0}]

    set band   $::env(M7_BAND_TRACKS)
    set period $::env(M7_BAND_PERIOD_TRACKS)
    set first  [expr {($period - $band) / 2}]
    set bands  {}
    for {set start $first} {$start + $band <= [llength $tracks]} {incr start $period} {
        set x1 [expr {[lindex $tracks $start] - $half}]
        set x2 [expr {[lindex $tracks [expr {$start + $band - 1}]] + $half}]
        lappend bands [list $x1 $x2]
    }
    return $bands
}

# Centres of the M9 strap pairs, one pair in the middle of each gap between
# two reserved bands
proc fp_m9_pair_centres {} {
    set bands   [fp_m7_bands]
    set centres {}
    for {set index 1} {$index < [llength $bands]} {incr index} {
        set left  [lindex $bands [expr {$index - 1}] 1]
        set right [lindex $bands $index 0]
        lappend centres [expr {($left + $right) / 2.0}]
    }
    return $centres
}

# x ranges of the VDD and VSS straps of the pair centred at centre
proc fp_m9_pair_straps {centre} {
    set width   $::env(M9_STRAP_WIDTH)
    set spacing $::env(M9_STRAP_SPACING)
    set vdd_x2  [expr {$centre - $spacing / 2.0}]
    set vss_x1  [expr {$centre + $spacing / 2.0}]
    return [list [list [expr {$vdd_x2 - $width}] $vdd_x2] [list $vss_x1 [expr {$vss_x1 + $width}]]]
}

# ----------------------------------------------------------------------------
# Logic cones
# ----------------------------------------------------------------------------

proc fp_is_register {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

# Combinational cells in the fan-in of the D pins of registers, back to the
# first registers or macros, each visited once
proc fp_fanin_cells {registers} {
    array set seen {}
    set cone {}
    set pending $registers
    while {[llength $pending] > 0} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[fp_is_register $inst] && [[$iterm getMTerm] getName] ne "D"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set source [$driver getInst]
                    if {![$driver isOutputSignal] || [info exists seen([$source getName])]} {
                        continue
                    }
                    set seen([$source getName]) 1
                    if {![fp_is_register $source]} {
                        lappend cone $source
                        lappend next $source
                    }
                }
            }
        }
        set pending $next
    }
    return $cone
}
