# ============================================================================
# tree_plan.tcl - placement record, then the tree plan's gates
# ============================================================================

# Release 1.6's pre-tree hook (placement record, macro clock pins), then the
# tree plan of release 1.7 for the register gates:
#   TREE_SPLIT_GATES  glob patterns of gate instance names, or "all": each
#                     such gate is split into copies of at most
#                     TREE_SPLIT_SIZE registers, grouped by place, each copy
#                     at the centre of its group; the copies share the
#                     gate's clock, enable and test enable nets
#   TREE_SPLIT_MASTER the cell that a split gate and its copies take, where
#                     the synthesized gate is too weak for a leaf's load
#   TREE_LEAF_GATES   the same for gates (and their copies) that are marked
#                     as leaves of the tree, so that the tree builder hangs
#                     them at the registers' level, low on their branch, and
#                     builds no tree below them
#   TREE_ROOTS        NAME=PATTERN,PATTERN,... entries: each names a
#                     pipeline and the glob patterns of its instances; the
#                     clock pins of its registers and register gates on
#                     the clock net move to one root buffer of its own at
#                     their centre, so that the tree builder builds the
#                     pipeline's branch below that root and the paths
#                     inside it share the root; instances of no entry stay
#                     on the clock net
# Memory gates are never split or marked: they stay on their own branches
# at their pins. A gate that drives more than TREE_SPLIT_SIZE registers can
# only be a leaf if it is split, since a leaf gate gets no tree below it.
source [file join [file dirname [info script]] pre_cts.tcl]

proc tree_plan_matches {name variable} {
    if {![info exists ::env($variable)]} {
        return 0
    }
    foreach pattern $::env($variable) {
        if {$pattern eq "all" || [string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Splits registers {iterm x y} in halves across the longer side of their box
# until each part holds at most size
proc tree_plan_split {members size} {
    if {[llength $members] <= $size} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $members]
    set parts [expr {int(ceil(double([llength $sorted]) / $size))}]
    set half [expr {int($parts / 2) * $size}]
    if {$half == 0} {
        set half [expr {[llength $sorted] / 2}]
    }
    return [concat [tree_plan_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [tree_plan_split [lrange $sorted $half end] $size]]
}

proc tree_plan_centre {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    return [list [expr {int($sum_x / [llength $members])}] [expr {int($sum_y / [llength $members])}]]
}

# Splits one gate: the first group stays on the gate, which moves to its
# centre; each other group gets a copy. Returns the gate and its copies.
proc tree_plan_split_gate {gate size} {
    set block [ord::get_db_block]
    lassign [gate_bank $gate] registers macros buffers
    if {[llength $macros] || $buffers} {
        error "tree plan: [$gate getName] drives macros or buffers before the tree"
    }
    set members {}
    foreach iterm $registers {
        lassign [$iterm getAvgXY] ok x y
        lappend members [list $iterm [expr {int($x)}] [expr {int($y)}]]
    }
    set groups [tree_plan_split $members $size]
    set clock  [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test   [[$gate findITerm SE] getNet]
    set gates  [list $gate]
    set master [$gate getMaster]
    if {[info exists ::env(TREE_SPLIT_MASTER)] && $::env(TREE_SPLIT_MASTER) ne ""} {
        set master [[ord::get_db] findMaster $::env(TREE_SPLIT_MASTER)]
        if {$master eq "NULL"} {
            error "tree plan: no cell $::env(TREE_SPLIT_MASTER)"
        }
        $gate swapMaster $master
    }
    set index 0
    foreach group $groups {
        lassign [tree_plan_centre $group] x y
        if {$index == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_split$index"
            set copy [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_gclk"]
            [$copy findITerm CLK] connect $clock
            [$copy findITerm ENA] connect $enable
            [$copy findITerm SE] connect $test
            [$copy findITerm GCLK] connect $net
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            lappend gates $copy
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
    return $gates
}

set ::tree_split_size [expr {[info exists ::env(TREE_SPLIT_SIZE)] ? $::env(TREE_SPLIT_SIZE) : 16}]
set ::tree_leaf_gates {}
set split 0
set copies 0
foreach gate [gate_clock_gates] {
    if {[gate_is_memory $gate]} {
        continue
    }
    set name [string map {\\ {}} [$gate getName]]
    set gates [list $gate]
    if {[tree_plan_matches $name TREE_SPLIT_GATES]} {
        set gates [tree_plan_split_gate $gate $::tree_split_size]
        incr split
        incr copies [expr {[llength $gates] - 1}]
    }
    if {[tree_plan_matches $name TREE_LEAF_GATES]} {
        lassign [gate_bank $gate] registers
        if {[llength $gates] == 1 && [llength $registers] > $::tree_split_size} {
            error "tree plan: leaf gate $name drives [llength $registers] registers and is not split"
        }
        foreach copy $gates {
            lappend ::tree_leaf_gates [$copy getName]
        }
    }
}
global_connect
if {[llength $::tree_leaf_gates]} {
    source [file join $::env(DESIGN_HOME) tools cts_leaf_gates.tcl]
}
puts "tree plan: $split register gates split into $copies copies more (at most $::tree_split_size registers each),\
 [llength $::tree_leaf_gates] gates and copies marked as leaves of the tree"

# ----------------------------------------------------------------------------
# Pipeline roots
# ----------------------------------------------------------------------------

proc tree_plan_root_of {name} {
    foreach entry $::tree_plan_roots {
        lassign $entry root patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $root
            }
        }
    }
    return ""
}

set ::tree_plan_roots {}
if {[info exists ::env(TREE_ROOTS)]} {
    foreach entry $::env(TREE_ROOTS) {
        lassign [split $entry =] root patterns
        lappend ::tree_plan_roots [list $root [split $patterns ,]]
    }
}
if {[llength $::tree_plan_roots]} {
    set block [ord::get_db_block]
    set clock_net [$block findNet $::env(TREE_ROOT_NET)]
    if {$clock_net eq "NULL"} {
        error "tree plan: no clock net $::env(TREE_ROOT_NET)"
    }
    array set root_pins {}
    foreach iterm [$clock_net getITerms] {
        if {![gate_is_input $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || (![gate_is_register $inst] && ![gate_is_icg $inst])} {
            continue
        }
        set root [tree_plan_root_of [string map {\\ {}} [$inst getName]]]
        if {$root ne ""} {
            lassign [$iterm getAvgXY] ok x y
            lappend root_pins($root) [list $iterm $x $y]
        }
    }
    set master [[ord::get_db] findMaster $::env(TREE_ROOT_CELL)]
    foreach entry $::tree_plan_roots {
        set root [lindex $entry 0]
        if {![info exists root_pins($root)]} {
            error "tree plan: pipeline $root has no clock pin on $::env(TREE_ROOT_NET)"
        }
        lassign [tree_plan_centre $root_pins($root)] x y
        set buffer [odb::dbInst_create $block $master "tree_root_$root"]
        set net [odb::dbNet_create $block "tree_root_${root}_clk"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $clock_net
        [$buffer findITerm Y] connect $net
        foreach member $root_pins($root) {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set dbu [$block getDbUnitsPerMicron]
        puts "tree plan: root $root, [llength $root_pins($root)] clock pins,\
 at ([format %.1f [expr {double($x) / $dbu}]], [format %.1f [expr {double($y) / $dbu}]]) um"
    }
    global_connect

    # Every register and register gate left on the clock net must be one
    # that TREE_ROOT_KEEP names, so that a root pattern that misses its
    # pipeline stops the step instead of leaving it on the clock net.
    set kept 0
    set missed {}
    foreach iterm [$clock_net getITerms] {
        if {![gate_is_input $iterm]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || (![gate_is_register $inst] && ![gate_is_icg $inst])} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set listed 0
        foreach pattern $::env(TREE_ROOT_KEEP) {
            if {[string match $pattern $name]} {
                set listed 1
                break
            }
        }
        if {$listed} {
            incr kept
        } else {
            lappend missed $name
        }
    }
    puts "tree plan: $kept clock pins kept on $::env(TREE_ROOT_NET) by TREE_ROOT_KEEP"
    if {[llength $missed]} {
        error "tree plan: [llength $missed] clock pins on $::env(TREE_ROOT_NET) that no root or TREE_ROOT_KEEP\
 names, e.g. [lrange $missed 0 4]"
    }
}
