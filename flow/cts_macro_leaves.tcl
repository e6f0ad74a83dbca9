# ============================================================================
# cts_macro_leaves.tcl - macro clock pins hung on the register tree
# ============================================================================

# Each macro clock pin taken off the net by cts_macro_clocks.tcl gets a
# buffer of its own, placed beside the pin. Where the RTL puts a clock gate
# in front of the pin, the buffer goes between gate and pin, and the gate
# takes the tree's clock. Of the registers that exchange data with the pin, the one nearest to it gives the leaf buffer, and the
# new buffer is driven from the net above that leaf or from a net up to two
# levels higher. Level and size are those that bring the pin closest to
# leaf_lead ahead of the mean arrival at those registers. A pin behind a
# clock gate may go one level higher, for the gate's own delay.

# The memories need 50 ps of hold on every input at every corner, which
# took about two hold buffers an input with the pins at the mean. Their
# inputs keep over 300 ps of setup at the slow corner and their outputs
# over 150 ps of hold at the fast one, so the pins are clocked early.
set ::leaf_masters  {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                     BUFx12f_ASAP7_75t_L}
set ::peer_depth    12
set ::leaf_offset   1.0
set ::leaf_levels   3
set ::leaf_lead     50.0
set ::gate_gap      2.0

# ----------------------------------------------------------------------------
# Registers that a pin exchanges data with
# ----------------------------------------------------------------------------

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL"
                  && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}]
}

# Clock pins of the registers behind (towards 0) or ahead of (towards 1) a
# net, through at most peer_depth cells
proc peer_clock_pins {net towards depth visited} {
    upvar $visited seen
    if {$net eq "NULL" || [info exists seen($net)] || $depth > $::peer_depth} {
        return {}
    }
    set seen($net) 1
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {$towards == 0 && ![$iterm isOutputSignal]} {
            continue
        }
        if {$towards == 1 && ![$iterm isInputSignal]} {
            continue
        }
        if {[is_register $inst]} {
            lappend found [$inst findITerm CLK]
            continue
        }
        foreach next [$inst getITerms] {
            if {($towards == 0 && [$next isInputSignal]) || ($towards == 1 && [$next isOutputSignal])} {
                lappend found {*}[peer_clock_pins [$next getNet] $towards [expr {$depth + 1}] seen]
            }
        }
    }
    return $found
}

# A pin of a two-port memory belongs to the clock with its initial (raddr_in
# to rclk, wdata_in to wclk). A one-port memory has a single clock, clk.
proc macro_peers {inst clock} {
    set found {}
    array set seen {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq $clock || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$clock ne "clk" && [string index $name 0] ne [string index $clock 0]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend found {*}[peer_clock_pins [$iterm getNet] 0 0 seen]
        } elseif {[$iterm isOutputSignal]} {
            lappend found {*}[peer_clock_pins [$iterm getNet] 1 0 seen]
        }
    }
    return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Rising arrival at a clock pin at the slow corner, midway between early
# and late, in ps
proc rise_arrival {pin} {
    with_output_to_variable text {
        report_arrival -scene [lindex $::env(CORNERS) 0] -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "macro leaves: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [sta::is_clock [sta_pin $iterm]]} {
            return $iterm
        }
    }
    return "NULL"
}

proc buffer_input {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}

proc distance {iterm x y} {
    lassign [$iterm getAvgXY] ok ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Names of the clock gates between a clock net and the root
proc branch_gates {net} {
    set gates {}
    for {set depth 0} {$depth < 48 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} {
            break
        }
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
            lappend gates [[$driver getInst] getName]
        }
        set net [[clock_input [$driver getInst]] getNet]
    }
    return $gates
}

# With CTS_MACRO_LEAF_GATING set, a pin whose nearest register sits behind a
# register gate hangs above that gate instead, so that no memory is clocked
# through another bank's enable. The net returned carries the pin's own
# gating, that of the net it was taken from.
proc ungated_parent {peer parent net_name} {
    if {![info exists ::env(CTS_MACRO_LEAF_GATING)] || !$::env(CTS_MACRO_LEAF_GATING)} {
        return $parent
    }
    set own [branch_gates [[ord::get_db_block] findNet $net_name]]
    set net [$peer getNet]
    if {[branch_gates $net] eq $own} {
        return $parent
    }
    for {set depth 0} {$depth < 48} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} {
            break
        }
        set net [[clock_input [$driver getInst]] getNet]
        if {[branch_gates $net] eq $own} {
            return $net
        }
    }
    error "macro leaves: no net of the gating {$own} above [[$peer getInst] getName]"
}

# ----------------------------------------------------------------------------
# One buffer a pin
# ----------------------------------------------------------------------------

if {![info exists ::macro_clock_pins]} {
    error "macro leaves: the pre-tree hook did not run in this session"
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set leaves {}
foreach entry $::macro_clock_pins {
    lassign $entry inst_name clock net_name gate_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $clock]
    lassign [$iterm getAvgXY] ok pin_x pin_y

    set peers [macro_peers $inst $clock]
    if {![llength $peers]} {
        error "macro leaves: $inst_name/$clock exchanges data with no register"
    }

    set nearest ""
    foreach peer $peers {
        set driver [[$peer getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {$nearest eq "" || [distance $peer $pin_x $pin_y] < $nearest_distance} {
            set nearest [$driver getInst]
            set nearest_peer $peer
            set nearest_distance [distance $peer $pin_x $pin_y]
        }
    }

    # The net above the nearest leaf, and those above it that tree buffers
    # drive
    set parent [[clock_input $nearest] getNet]
    set parent [ungated_parent $nearest_peer $parent $net_name]
    set levels [list $parent]
    set reach [expr {$gate_name ne "" ? $::leaf_levels + 1 : $::leaf_levels}]
    while {[llength $levels] < $reach} {
        set above [[lindex $levels end] getFirstOutput]
        if {$above eq "NULL" || [clock_input [$above getInst]] eq "NULL"} {
            break
        }
        lappend levels [[clock_input [$above getInst]] getNet]
    }

    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set side -1
        set x [expr {double([$box xMin]) / $dbu - $::leaf_offset}]
    } else {
        set side 1
        set x [expr {double([$box xMax]) / $dbu + $::leaf_offset}]
    }
    set y [expr {double($pin_y) / $dbu}]

    # The placer puts a memory's clock gate by its enable logic, up to 40 um
    # from the pin, and a gate of the smallest size cannot drive the pin.
    # The gate moves beside the pin, ahead of the pin's buffer, and takes
    # the tree's clock in the buffer's place. The enable has time to spare.
    set tree_pin ""
    if {$gate_name ne ""} {
        set gate [$block findInst $gate_name]
        set gate_x [expr {$x + $side * $::gate_gap}]
        if {$side < 0} {
            set gate_x [expr {$gate_x - [[$gate getMaster] getWidth] / double($dbu)}]
        }
        $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($y * $dbu)}]
        $gate setPlacementStatus PLACED
        set tree_pin [$gate findITerm CLK]
        $tree_pin connect $parent
    } else {
        $iterm connect $parent
    }

    set buffer [insert_buffer -buffer_cell [lindex $::leaf_masters 0] \
        -load_pins [sta_pin $iterm] -location [list $x $y] \
        -buffer_name macro_clock_leaf -net_name macro_clock_leaf]
    set buffer [sta::sta_to_db_inst $buffer]
    if {$tree_pin eq ""} {
        set tree_pin [buffer_input $buffer]
    }
    lappend leaves [list $inst_name $clock $buffer $peers $levels $tree_pin]

    # A wide or spaced wire into the pin would meet the macro's supply
    # stripe beside it, so the new net takes no rule from its parent.
    foreach output [$buffer getITerms] {
        if {[$output isOutputSignal]} {
            [$output getNet] setNonDefaultRule NULL
        }
    }
}
global_connect

# ----------------------------------------------------------------------------
# Leaf levels and sizes
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set targets {}
foreach leaf $leaves {
    lassign $leaf inst_name clock buffer peers
    set sum 0.0
    foreach peer $peers {
        set sum [expr {$sum + [rise_arrival [sta_pin $peer]]}]
    }
    lappend targets [expr {$sum / [llength $peers]}]
}

# Each leaf tries every level with each size, and keeps the one whose
# arrival lies nearest leaf_lead ahead of the mean of its registers.
array set best {}
for {set level 0} {$level <= $::leaf_levels} {incr level} {
    foreach leaf $leaves {
        lassign $leaf inst_name clock buffer peers levels tree_pin
        if {$level < [llength $levels]} {
            $tree_pin connect [lindex $levels $level]
        }
    }
    estimate_parasitics -placement
    foreach master $::leaf_masters {
        foreach leaf $leaves target $targets {
            lassign $leaf inst_name clock buffer peers levels
            if {$level >= [llength $levels]} {
                continue
            }
            replace_cell [$buffer getName] $master
            set gap [expr {[rise_arrival [get_pins $inst_name/$clock]] - $target + $::leaf_lead}]
            if {![info exists best($buffer)] || abs($gap) < abs([lindex $best($buffer) 2])} {
                set best($buffer) [list $level $master $gap]
            }
        }
    }
}

foreach leaf $leaves {
    lassign $leaf inst_name clock buffer peers levels tree_pin
    lassign $best($buffer) level master
    $tree_pin connect [lindex $levels $level]
    replace_cell [$buffer getName] $master
}
estimate_parasitics -placement

puts [format "%-44s %-5s %-20s %5s %6s %9s %8s" macro pin leaf above peers "mean ps" "gap ps"]
foreach leaf $leaves target $targets {
    lassign $leaf inst_name clock buffer peers
    lassign $best($buffer) level master
    set gap [expr {[rise_arrival [get_pins $inst_name/$clock]] - $target}]
    puts [format "%-44s %-5s %-20s %5d %6d %9.1f %+8.1f" $inst_name $clock $master \
        [expr {$level + 1}] [llength $peers] $target $gap]
}
