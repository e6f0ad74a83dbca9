# ============================================================================
# cts_unit_leaves.tcl - capture registers on leaves beside their launch branch
# ============================================================================

# Sourced by post_cts.tcl when CTS_UNIT_LEAVES names LAUNCH:CAPTURE unit
# pairs. A register of the capture unit whose D pin a launch register
# reaches through at most ten combinational cells, and whose clock arrives
# later than that register's, leaves its own leaf. Such registers are
# grouped by the anchor of their launch register, the lowest net of the
# launch register's clock path that carries the same gating as theirs
# (above the unit's clock gate, for example), and split by place into
# groups of at most CTS_UNIT_LEAF_GROUP. Each group gets a leaf buffer of
# its own, driven from the anchor or from a net up to two levels higher,
# directly or through one or two more buffers, and the groups of one anchor
# share a trunk buffer there. Level, depth and size are those that bring
# the group's latest arrival nearest to its launch registers' earliest, and
# no later where any choice allows. The shared path down to
# the anchor then also earns the reconvergence credit. Arrivals are read at
# the hold corner, midway between early and late. The step runs in
# procedures, because the flow sources its hooks into one procedure's scope
# and the scan order step after it has variables of the same names.

set ::unit_leaf_corner  [lindex $::env(CORNERS) end]
set ::unit_leaf_group   [expr {[info exists ::env(CTS_UNIT_LEAF_GROUP)] ? $::env(CTS_UNIT_LEAF_GROUP) : 16}]
set ::unit_leaf_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set ::unit_leaf_levels  3
set ::unit_leaf_depth   3
set ::unit_leaf_trunk   BUFx12f_ASAP7_75t_L

# With CTS_UNIT_LEAF_GATES set, a capture register behind a clock gate of its
# own unit, which no net of the launch branch carries, keeps that gate: the
# gate's clock pin moves to the anchor found for the gating above it, and
# the register's leaf hangs on the gate's output. The gate then stands as
# the trunk of all its groups.
set ::unit_leaf_gates   [expr {[info exists ::env(CTS_UNIT_LEAF_GATES)] && $::env(CTS_UNIT_LEAF_GATES)}]

proc unit_leaf_plain {name} {
    return [string map {\\ {}} $name]
}

proc unit_leaf_is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL"
                  && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}]
}

# Registers of a unit that reach a net through at most ten combinational
# cells
proc unit_leaf_feeders {net unit depth} {
    set key "$unit,[$net getName]"
    if {[info exists ::unit_leaf_feeders($key)]} {
        return $::unit_leaf_feeders($key)
    }
    set ::unit_leaf_feeders($key) {}
    set found {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $depth <= 10} {
        set inst [$driver getInst]
        if {[unit_leaf_is_register $inst]} {
            if {[string match "${unit}.*" [unit_leaf_plain [$inst getName]]]} {
                set found [list $inst]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend found {*}[unit_leaf_feeders [$iterm getNet] $unit [expr {$depth + 1}]]
                }
            }
            set found [lsort -unique $found]
        }
    }
    set ::unit_leaf_feeders($key) $found
    return $found
}

# The clock nets from a net up to the root, each with the clock gates
# between it and the root
proc unit_leaf_path {net} {
    set nets {}
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        lappend nets $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[$inst findITerm $pin] eq "NULL"} {
            break
        }
        set net [[$inst findITerm $pin] getNet]
    }
    set path {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set gates {}
        foreach upper [lrange $nets $index end] {
            set driver [$upper getFirstOutput]
            if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend gates [[$driver getInst] getName]
            }
        }
        lappend path [list [lindex $nets $index] $gates]
    }
    return $path
}

proc unit_leaf_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text {
        report_arrival -scene $::unit_leaf_corner -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "unit leaves: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc unit_leaf_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits registers {inst x y} in halves across the longer side of their
# box until each part holds at most the group size
proc unit_leaf_split {members} {
    if {[llength $members] <= $::unit_leaf_group} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [unit_leaf_split [lrange $sorted 0 [expr {$half - 1}]]] \
                   [unit_leaf_split [lrange $sorted $half end]]]
}

# ----------------------------------------------------------------------------
# Capture registers later than their launch
# ----------------------------------------------------------------------------

# Groups {pair anchor members}, each member {inst x y arrival launch_clocks
# launch_arrival}
proc unit_leaf_groups {block} {
    set groups {}
    foreach pair $::env(CTS_UNIT_LEAVES) {
        lassign [split $pair :] launch_unit capture_unit
        set fed 0
        set late 0
        set unanchored 0
        array unset by_anchor
        foreach inst [$block getInsts] {
            if {![unit_leaf_is_register $inst] || [$inst findITerm D] eq "NULL"
                || ![string match "${capture_unit}.*" [unit_leaf_plain [$inst getName]]]} {
                continue
            }
            set d_net [[$inst findITerm D] getNet]
            if {$d_net eq "NULL"} {
                continue
            }
            set launches [unit_leaf_feeders $d_net $launch_unit 0]
            if {![llength $launches]} {
                continue
            }
            incr fed
            set clock [$inst findITerm CLK]
            set launch_clocks [lmap launch $launches {$launch findITerm CLK}]
            set target [tcl::mathfunc::min {*}[lmap launch_clock $launch_clocks {unit_leaf_arrival $launch_clock}]]
            set own [unit_leaf_arrival $clock]
            if {$own <= $target} {
                continue
            }
            incr late

            # Anchor: the lowest net of the first launch register's clock
            # path with the capture register's gating
            set gates [lindex [unit_leaf_path [$clock getNet]] 0 1]
            set anchor ""
            foreach step [unit_leaf_path [[lindex $launch_clocks 0] getNet]] {
                if {[lindex $step 1] eq $gates} {
                    set anchor [lindex $step 0]
                    break
                }
            }
            set key ""
            if {$anchor ne ""} {
                set key [$anchor getName]
            } elseif {$::unit_leaf_gates && [llength $gates]
                      && [string match "${capture_unit}.*" [unit_leaf_plain [lindex $gates 0]]]} {
                set gate [lindex $gates 0]
                if {![info exists gate_anchor($gate)]} {
                    foreach step [unit_leaf_path [[lindex $launch_clocks 0] getNet]] {
                        if {[lindex $step 1] eq [lrange $gates 1 end]} {
                            set gate_anchor($gate) [[lindex $step 0] getName]
                            break
                        }
                    }
                }
                if {[info exists gate_anchor($gate)]} {
                    set key "gate:$gate"
                }
            }
            if {$key eq ""} {
                incr unanchored
                continue
            }
            lappend by_anchor($key) [list $inst {*}[unit_leaf_centre $inst] $own $launch_clocks $target]
        }
        set count 0
        foreach name [lsort [array names by_anchor]] {
            set gate ""
            set anchor $name
            if {[string match gate:* $name]} {
                set gate [$block findInst [string range $name 5 end]]
                set anchor $gate_anchor([string range $name 5 end])
            }
            foreach members [unit_leaf_split $by_anchor($name)] {
                lappend groups [list $pair [$block findNet $anchor] $members $gate]
                incr count
            }
        }
        array unset gate_anchor
        puts "unit leaves: $launch_unit -> $capture_unit, $fed registers fed, $late later than their launch,\
 $unanchored without a net of their gating, [array size by_anchor] anchors, $count groups"
    }
    return $groups
}

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

proc unit_leaf_buffer {load_pins x y {master ""}} {
    if {$master eq ""} {
        set master [lindex $::unit_leaf_masters 0]
    }
    set buffer [insert_buffer -buffer_cell $master -load_pins $load_pins \
        -location [list $x $y] -buffer_name unit_clock_leaf -net_name unit_clock_leaf]
    return [sta::sta_to_db_inst $buffer]
}

proc unit_leaf_sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc unit_leaf_mean_place {members dbu} {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
    }
    return [list [expr {double($sum_x) / [llength $members] / $dbu}] \
                 [expr {double($sum_y) / [llength $members] / $dbu}]]
}

# One buffer for each group, beside it. The groups of an anchor that has
# several hang on a trunk buffer of their own at the anchor, so that the
# anchor, a net of the tree that clocks other registers too, takes one load
# more and no slower edge. Leaves {pair buffer levels members clocks feeds
# trunk}, with no feed buffers yet. A leaf under a trunk stays at the anchor,
# since every net above it arrives earlier still.
proc unit_leaf_leaves {groups dbu} {
    set leaves {}
    array set anchor_groups {}
    foreach group $groups {
        set gate [lindex $group 3]
        lappend anchor_groups([expr {$gate eq "" ? [[lindex $group 1] getName] : "gate:[$gate getName]"}]) $group
    }
    foreach name [lsort [array names anchor_groups]] {
        set trunk ""
        set source [[ord::get_db_block] findNet $name]
        if {[string match gate:* $name]} {
            set trunk  [lindex $anchor_groups($name) 0 3]
            set source [[$trunk findITerm GCLK] getNet]
            lappend ::unit_leaf_moved_gates [list $trunk [[$trunk findITerm CLK] getNet]]

            # The gate is of the smallest size and left the leaf buffers'
            # inputs over the slew limit, so a trunk buffer on its output
            # drives them.
            set all {}
            foreach group $anchor_groups($name) {
                foreach member [lindex $group 2] {
                    set clock [[lindex $member 0] findITerm CLK]
                    $clock disconnect
                    $clock connect $source
                    lappend all $member
                }
            }
            set gate_buffer [unit_leaf_buffer [lmap member $all {unit_leaf_sta_pin [[lindex $member 0] findITerm CLK]}] \
                {*}[unit_leaf_mean_place $all $dbu] $::unit_leaf_trunk]
            set source [[$gate_buffer findITerm Y] getNet]
        } elseif {[llength $anchor_groups($name)] > 1} {
            set all {}
            foreach group $anchor_groups($name) {
                foreach member [lindex $group 2] {
                    set clock [[lindex $member 0] findITerm CLK]
                    $clock disconnect
                    $clock connect $source
                    lappend all $member
                }
            }
            set trunk [unit_leaf_buffer [lmap member $all {unit_leaf_sta_pin [[lindex $member 0] findITerm CLK]}] \
                {*}[unit_leaf_mean_place $all $dbu] $::unit_leaf_trunk]
            set source [[$trunk findITerm Y] getNet]
        }
        foreach group $anchor_groups($name) {
            lassign $group pair anchor members gate
            set clocks {}
            foreach member $members {
                set clock [[lindex $member 0] findITerm CLK]
                $clock disconnect
                $clock connect $source
                lappend clocks $clock
            }
            set buffer [unit_leaf_buffer [lmap clock $clocks {unit_leaf_sta_pin $clock}] \
                {*}[unit_leaf_mean_place $members $dbu]]

            # The anchor and the nets above it of the same gating
            set levels {}
            set gates [lindex [unit_leaf_path $anchor] 0 1]
            foreach step [unit_leaf_path $anchor] {
                if {[llength $levels] < ($trunk eq "" ? $::unit_leaf_levels : 1) && [lindex $step 1] eq $gates} {
                    lappend levels [lindex $step 0]
                }
            }
            lappend leaves [list $pair $buffer $levels $members $clocks {} $trunk]
        }
    }
    global_connect
    return $leaves
}

# The first of a leaf's own buffers: its first feed buffer, or the leaf
# buffer itself
proc unit_leaf_head {leaf} {
    lassign $leaf pair buffer levels members clocks feeds
    return [expr {[llength $feeds] ? [lindex $feeds 0] : $buffer}]
}

# The net of a level goes to the trunk where the leaf has one, else to the
# head of its chain
proc unit_leaf_top {leaf} {
    set trunk [lindex $leaf 6]
    if {$trunk ne "" && [string match ICG* [[$trunk getMaster] getName]]} {
        return [$trunk findITerm CLK]
    }
    if {$trunk ne ""} {
        return [$trunk findITerm A]
    }
    return [[unit_leaf_head $leaf] findITerm A]
}

proc unit_leaf_gap {leaf} {
    lassign $leaf pair buffer levels members clocks
    set latest  [tcl::mathfunc::max {*}[lmap clock $clocks {unit_leaf_arrival $clock}]]
    set earliest {}
    foreach member $members {
        foreach launch_clock [lindex $member 4] {
            lappend earliest [unit_leaf_arrival $launch_clock]
        }
    }
    return [expr {$latest - [tcl::mathfunc::min {*}$earliest]}]
}

# A choice no later than the launch beats every later one, and among those
# of one side the gap nearest zero wins.
proc unit_leaf_better {gap best} {
    if {($gap <= 0.0) != ($best <= 0.0)} {
        return [expr {$gap <= 0.0}]
    }
    return [expr {abs($gap) < abs($best)}]
}

# Tries every level with every size for the leaves given, both buffers of a
# leaf alike, and returns the best {level master gap} of each leaf by its
# buffer's name
proc unit_leaf_search {leaves} {
    set best {}
    for {set level 0} {$level < $::unit_leaf_levels} {incr level} {
        foreach leaf $leaves {
            set levels [lindex $leaf 2]
            if {$level < [llength $levels]} {
                set top [unit_leaf_top $leaf]
                $top disconnect
                $top connect [lindex $levels $level]
            }
        }
        foreach master $::unit_leaf_masters {
            foreach leaf $leaves {
                lassign $leaf pair buffer levels members clocks feeds
                if {$level < [llength $levels]} {
                    foreach cell [concat $feeds $buffer] {
                        replace_cell [$cell getName] $master
                    }
                }
            }
            estimate_parasitics -placement
            foreach leaf $leaves {
                lassign $leaf pair buffer levels
                if {$level >= [llength $levels]} {
                    continue
                }
                set gap [unit_leaf_gap $leaf]
                set name [$buffer getName]
                if {![dict exists $best $name] || [unit_leaf_better $gap [lindex [dict get $best $name] 2]]} {
                    dict set best $name [list $level $master $gap]
                }
            }
        }
    }
    return $best
}

proc unit_leaf_apply {leaf choice} {
    lassign $leaf pair buffer levels members clocks feeds
    lassign $choice level master
    set top [unit_leaf_top $leaf]
    $top disconnect
    $top connect [lindex $levels $level]
    foreach cell [concat $feeds $buffer] {
        replace_cell [$cell getName] $master
    }
}

# Adds a feed buffer ahead of the head of each leaf's chain
proc unit_leaf_feed {leaves dbu} {
    set fed {}
    foreach leaf $leaves {
        set head [unit_leaf_head $leaf]
        set box  [$head getBBox]
        set feed [unit_leaf_buffer [list [unit_leaf_sta_pin [$head findITerm A]]] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        lappend fed [lreplace $leaf 5 5 [linsert [lindex $leaf 5] 0 $feed]]
    }
    global_connect
    return $fed
}

# Takes the head feed buffer out of a leaf's chain, the next buffer taking
# its input net
proc unit_leaf_unfeed {leaf} {
    set feeds [lindex $leaf 5]
    set feed  [lindex $feeds 0]
    set next  [expr {[llength $feeds] > 1 ? [lindex $feeds 1] : [lindex $leaf 1]}]
    set input [$feed findITerm A]
    set net   [$input getNet]
    set wire  [[$feed findITerm Y] getNet]
    [$next findITerm A] disconnect
    $input disconnect
    [$feed findITerm Y] disconnect
    odb::dbInst_destroy $feed
    odb::dbNet_destroy $wire
    [$next findITerm A] connect $net
    return [lreplace $leaf 5 5 [lrange $feeds 1 end]]
}

# A gate that stands as a trunk adds its own delay, so its clock pin tries
# the net it came from, the anchor and up to two nets above the anchor of
# the same gating, and keeps the one that brings the latest of its leaves
# nearest to their launch. Its leaves then search their sizes and depths at
# that net alone.
proc unit_leaf_gate_levels {leaves} {
    set gates {}
    foreach leaf $leaves {
        set trunk [lindex $leaf 6]
        if {$trunk ne "" && [string match ICG* [[$trunk getMaster] getName]] && $trunk ni $gates} {
            lappend gates $trunk
        }
    }
    foreach gate $gates {
        set own {}
        foreach leaf $leaves {
            if {[lindex $leaf 6] eq $gate} {
                lappend own $leaf
            }
        }
        set anchor [lindex $own 0 2 0]
        set gating [lindex [unit_leaf_path $anchor] 0 1]
        set candidates {}
        foreach moved $::unit_leaf_moved_gates {
            if {[lindex $moved 0] eq $gate} {
                lappend candidates [lindex $moved 1]
            }
        }
        foreach step [unit_leaf_path $anchor] {
            if {[llength $candidates] <= $::unit_leaf_levels && [lindex $step 1] eq $gating} {
                lappend candidates [lindex $step 0]
            }
        }
        set best ""
        foreach net $candidates {
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $net
            estimate_parasitics -placement
            set gap [tcl::mathfunc::max {*}[lmap leaf $own {unit_leaf_gap $leaf}]]
            if {$best eq "" || [unit_leaf_better $gap [lindex $best 1]]} {
                set best [list $net $gap]
            }
        }
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect [lindex $best 0]
        puts [format "unit leaves: %s above %s, latest leaf %+.1f ps against its launch" \
            [$gate getName] [[lindex $best 0] getName] [lindex $best 1]]
        set chosen [list [lindex $best 0]]
        set leaves [lmap leaf $leaves {
            expr {[lindex $leaf 6] eq $gate ? [lreplace $leaf 2 2 $chosen] : $leaf}
        }]
    }
    return $leaves
}

# A tree net left without loads, once a gate's clock pin has moved, loses
# its driving buffer, and so on up the branch
proc unit_leaf_prune {net} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"
            || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set buffer [$driver getInst]
        set above [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        $driver disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr removed
        set net $above
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Step
# ----------------------------------------------------------------------------

proc unit_leaf_run {} {
    set ::unit_leaf_moved_gates {}
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    estimate_parasitics -placement

    set groups [unit_leaf_groups $block]
    if {![llength $groups]} {
        puts "unit leaves: no register moved"
        return
    }
    set leaves [unit_leaf_gate_levels [unit_leaf_leaves $groups $dbu]]

    # Chains of one to three buffers a leaf, searched in turn, and the best
    # depth of each leaf kept
    set results [list [unit_leaf_search $leaves]]
    for {set depth 2} {$depth <= $::unit_leaf_depth} {incr depth} {
        set leaves [unit_leaf_feed $leaves $dbu]
        lappend results [unit_leaf_search $leaves]
    }
    set final {}
    set choices {}
    foreach leaf $leaves {
        set name [[lindex $leaf 1] getName]
        set chosen 1
        set best [dict get [lindex $results 0] $name]
        for {set depth 2} {$depth <= $::unit_leaf_depth} {incr depth} {
            set choice [dict get [lindex $results [expr {$depth - 1}]] $name]
            if {[unit_leaf_better [lindex $choice 2] [lindex $best 2]]} {
                set chosen $depth
                set best $choice
            }
        }
        while {[llength [lindex $leaf 5]] > $chosen - 1} {
            set leaf [unit_leaf_unfeed $leaf]
        }
        lappend final $leaf
        lappend choices [concat $best $chosen]
    }
    foreach leaf $final choice $choices {
        unit_leaf_apply $leaf $choice
    }
    # Several moved gates can leave the same net, and a pruned net is gone,
    # so each net is looked up again by name.
    set old_names {}
    foreach moved $::unit_leaf_moved_gates {
        lappend old_names [[lindex $moved 1] getName]
    }
    foreach moved $::unit_leaf_moved_gates name $old_names {
        set gate [lindex $moved 0]
        set old_net [$block findNet $name]
        set removed [expr {$old_net eq "NULL" ? 0 : [unit_leaf_prune $old_net]}]
        puts "unit leaves: [$gate getName] moved to [[[$gate findITerm CLK] getNet] getName],\
 $removed tree buffers left without load removed"
    }
    estimate_parasitics -placement

    # Figures
    foreach pair $::env(CTS_UNIT_LEAVES) {
        set before {}
        set after {}
        set later 0
        set count 0
        foreach leaf $final {
            lassign $leaf leaf_pair buffer levels members clocks
            if {$leaf_pair ne $pair} {
                continue
            }
            incr count
            foreach member $members clock $clocks {
                lassign $member inst x y own launch_clocks target
                set launch [tcl::mathfunc::min {*}[lmap launch_clock $launch_clocks {unit_leaf_arrival $launch_clock}]]
                lappend after [expr {[unit_leaf_arrival $clock] - $launch}]
                lappend before [expr {$own - $target}]
                if {[lindex $after end] > 0.0} {
                    incr later
                }
            }
        }
        if {![llength $after]} {
            continue
        }
        puts [format "unit leaves: %s, %d registers on %d leaves, capture minus launch %+.1f ps before and\
 %+.1f ps after (mean, %s corner), %d still later" $pair [llength $after] $count \
            [expr {[tcl::mathop::+ 0.0 {*}$before] / [llength $before]}] \
            [expr {[tcl::mathop::+ 0.0 {*}$after] / [llength $after]}] $::unit_leaf_corner $later]
    }
    foreach leaf $final choice $choices {
        lassign $leaf pair buffer levels members
        lassign $choice level master gap depth
        puts [format "unit leaves: %-22s %d x %-20s above %-28s %2d registers, gap %+6.1f ps" \
            [$buffer getName] $depth $master [[lindex $levels $level] getName] [llength $members] $gap]
    }
}

unit_leaf_run
