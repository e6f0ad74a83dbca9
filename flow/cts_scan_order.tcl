# ============================================================================
# cts_scan_order.tcl - scan chains stitched again in clock-tree order
# ============================================================================

# The stitch after global placement follows columns, so about two hops in
# five join flops on leaves of different branches, and those hops took most
# of the hold buffers. Here the flops are ordered leaf by leaf in the order
# of the built tree, and the chains are cut from that order. A hop then
# joins flops of one leaf, or of two leaves with one parent, whose clock
# paths share every buffer above the leaf.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree above the scan flops
# ----------------------------------------------------------------------------

# The clock input of a tree cell: CLK of a clock gate, else its one input
proc clock_input_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return $clock
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        lappend flops $inst
    }
}

# Children of each tree net, and the scan flops on it. The hook is sourced
# inside a procedure, so the arrays that the procedures below read are
# global.
array unset ::children
array unset ::sinks
array unset ::centres
array set seen {}
set root ""
foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    lappend ::sinks($net) $flop
    while {![info exists seen($net)]} {
        set seen($net) 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set root $net
            break
        }
        set input [clock_input_of [$driver getInst]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "scan order: clock net [$net getName] has a driver without a clock input"
        }
        lappend ::children([$input getNet]) $net
        set net [$input getNet]
    }
}
if {$root eq ""} {
    error "scan order: no clock root above the scan flops"
}

# Centre of the scan flops below each net, in database units
proc subtree_centre {net} {
    if {[info exists ::centres($net)]} {
        return $::centres($net)
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach flop [expr {[info exists ::sinks($net)] ? $::sinks($net) : {}}] {
        lassign [centre $flop] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
        incr count
    }
    foreach child [expr {[info exists ::children($net)] ? $::children($net) : {}}] {
        lassign [subtree_centre $child] cx cy weight
        set x [expr {$x + $cx * $weight}]
        set y [expr {$y + $cy * $weight}]
        incr count $weight
    }
    set ::centres($net) [list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}] $count]
    return $::centres($net)
}

# ----------------------------------------------------------------------------
# Order: depth first through the tree, nearest next
# ----------------------------------------------------------------------------

# The flops on a net and on those of its children that branch no further
# form one pool, since hops between leaves of one parent need no hold
# buffer. Every other child is a group of its own. The walk takes the group
# nearest to where it stands, and in a pool the nearest flop, so that the
# chain moves between neighbours.
proc nearest {items x y} {
    set best ""
    foreach item $items {
        lassign [lindex $item 1] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $item
            set best_distance $distance
        }
    }
    return $best
}

proc walk {net} {
    set pool   [expr {[info exists ::sinks($net)] ? $::sinks($net) : {}}]
    set groups {}
    foreach child [expr {[info exists ::children($net)] ? $::children($net) : {}}] {
        if {[info exists ::children($child)]} {
            lappend groups [list $child [lrange [subtree_centre $child] 0 1]]
        } else {
            lappend pool {*}$::sinks($child)
        }
    }
    if {[llength $pool]} {
        set pool [lmap flop $pool {list $flop [centre $flop]}]
        set x 0.0
        set y 0.0
        foreach item $pool {
            set x [expr {$x + [lindex $item 1 0]}]
            set y [expr {$y + [lindex $item 1 1]}]
        }
        lappend groups [list pool [list [expr {$x / [llength $pool]}] [expr {$y / [llength $pool]}]]]
    }
    while {[llength $groups]} {
        set group [nearest $groups {*}$::cursor]
        set groups [lsearch -all -inline -not -exact $groups $group]
        if {[lindex $group 0] ne "pool"} {
            walk [lindex $group 0]
            continue
        }
        set tour {}
        while {[llength $pool]} {
            set next [nearest $pool {*}$::cursor]
            set pool [lsearch -all -inline -not -exact $pool $next]
            lappend tour $next
            set ::cursor [lindex $next 1]
        }
        set tour [shorten $tour]
        lappend ::sequence {*}[lmap item $tour {lindex $item 0}]
        set ::cursor [lindex $tour end 1]
    }
}

# Nearest-next tours leave long jumps at their ends. Turning a stretch of
# the tour round wherever that shortens it (2-opt, first flop and open end
# kept) takes most of them out.
proc gap {a b} {
    return [expr {abs([lindex $a 1 0] - [lindex $b 1 0]) + abs([lindex $a 1 1] - [lindex $b 1 1])}]
}

proc shorten {tour} {
    set count [llength $tour]
    for {set pass 0} {$pass < 8} {incr pass} {
        set better 0
        for {set i 0} {$i < $count - 2} {incr i} {
            set a [lindex $tour $i]
            set b [lindex $tour [expr {$i + 1}]]
            for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
                set c [lindex $tour $j]
                if {$j == $count - 1} {
                    set change [expr {[gap $a $c] - [gap $a $b]}]
                } else {
                    set d [lindex $tour [expr {$j + 1}]]
                    set change [expr {[gap $a $c] + [gap $b $d] - [gap $a $b] - [gap $c $d]}]
                }
                if {$change < 0} {
                    set tour [concat [lrange $tour 0 $i] [lreverse [lrange $tour [expr {$i + 1}] $j]] \
                        [lrange $tour [expr {$j + 1}] end]]
                    set b [lindex $tour [expr {$i + 1}]]
                    set better 1
                }
            }
        }
        if {!$better} {
            break
        }
    }
    return $tour
}

# ----------------------------------------------------------------------------
# Scan ports and the ends of the present chains
# ----------------------------------------------------------------------------

set scan_in  {}
set scan_out {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend scan_in [list $index $bterm]
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend scan_out [list $index $bterm]
    }
}
set scan_in  [lmap entry [lsort -integer -index 0 $scan_in]  {lindex $entry 1}]
set scan_out [lmap entry [lsort -integer -index 0 $scan_out] {lindex $entry 1}]
set chains   [llength $scan_in]
if {$chains == 0 || [llength $scan_out] != $chains} {
    error "scan order: [llength $scan_in] scan_in and [llength $scan_out] scan_out ports"
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

# The net behind a scan_in port, through its buffers, that feeds an SI pin
proc head_net {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[is_repeater [$iterm getInst]]} {
                set next [[output_of [$iterm getInst]] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "scan order: no SI pin behind [$bterm getName]"
}

# The input pin nearest the chain on the way to a scan_out port, and the
# inverters on that way
proc tail_input {bterm} {
    set net [$bterm getNet]
    set input ""
    set inversions 0
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            if {$input eq "" || [$inst findITerm SI] eq "NULL"} {
                break
            }
            return [list $input $inversions]
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [$input getNet]
    }
    error "scan order: [$bterm getName] is not driven from a scan flop through buffers"
}

set heads [lmap bterm $scan_in {head_net $bterm}]
set tails [lmap bterm $scan_out {tail_input $bterm}]

proc port_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc span {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Chains cut from the order
# ----------------------------------------------------------------------------

set ::sequence {}
set ::cursor   [port_point [lindex $scan_in 0]]
walk $root
set count [llength $flops]
if {[llength $::sequence] != $count} {
    error "scan order: the tree reaches [llength $::sequence] of $count scan flops"
}

# Each chain keeps the length that the first stitch gave it, and with it its
# parity at the ports.
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
}

# The first and last flop of each chain lie on port paths, whose registers
# sign-off holds near the mean clock arrival. The order is therefore taken
# as a ring and opened where the ends of the pieces lie nearest to the mean
# arrival at the slow corner, at the cost of one long hop from its last flop
# to its first. Arrivals are read at one flop of each leaf with rise_arrival
# and sta_pin of cts_macro_leaves.tcl.
set total 0.0
foreach net [array names ::sinks] {
    set arrival($net) [rise_arrival [sta_pin [[lindex $::sinks($net) 0] findITerm CLK]]]
    set total [expr {$total + $arrival($net) * [llength $::sinks($net)]}]
}
set mean [expr {$total / $count}]
set offsets [lmap flop $::sequence {
    expr {abs($arrival([[$flop findITerm CLK] getNet]) - $mean)}
}]

set step [expr {double($count) / $chains}]
set cuts {}
for {set piece 0} {$piece < $chains} {incr piece} {
    lappend cuts [expr {int(round($piece * $step))}] [expr {int(round(($piece + 1) * $step)) - 1}]
}
set best_start 0
set best_offset inf
for {set start 0} {$start < $count} {incr start} {
    set worst 0.0
    foreach cut $cuts {
        set worst [expr {max($worst, [lindex $offsets [expr {($start + $cut) % $count}]])}]
    }
    if {$worst < $best_offset} {
        set best_start  $start
        set best_offset $worst
    }
}
set ::sequence [concat [lrange $::sequence $best_start end] [lrange $::sequence 0 [expr {$best_start - 1}]]]

# Pieces of about equal length go to the port pairs with the least wire
# from scan_in to the first flop and from the last flop to scan_out, over
# every assignment. The pieces are then cut again to the lengths of their
# chains.
set ends {}
foreach {first last} $cuts {
    lappend ends [list [lindex $::sequence $first] [lindex $::sequence $last]]
}
set costs {}
foreach end $ends {
    lassign $end first last
    lappend costs [lmap in_port $scan_in out_port $scan_out {
        expr {[span [port_point $in_port] [centre $first]] + [span [port_point $out_port] [centre $last]]}
    }]
}

proc best_assignment {costs piece taken cost} {
    if {$cost >= $::best_cost} {
        return
    }
    if {$piece == [llength $costs]} {
        set ::best_cost $cost
        set ::best $taken
        return
    }
    set row [lindex $costs $piece]
    for {set chain 0} {$chain < [llength $row]} {incr chain} {
        if {$chain ni $taken} {
            best_assignment $costs [expr {$piece + 1}] [concat $taken $chain] \
                [expr {$cost + [lindex $row $chain]}]
        }
    }
}
set ::best_cost inf
set ::best {}
best_assignment $costs 0 {} 0

set orders [lrepeat $chains {}]
set start 0
foreach chain $::best {
    set size [lindex $sizes $chain]
    lset orders $chain [lrange $::sequence $start [expr {$start + $size - 1}]]
    incr start $size
}
set end_offset 0.0
foreach order $orders {
    foreach flop [list [lindex $order 0] [lindex $order end]] {
        set end_offset [expr {max($end_offset, abs($arrival([[$flop findITerm CLK] getNet]) - $mean))}]
    }
}
puts [format "scan order: chain ends within %.1f ps of the mean arrival of %.1f ps" $end_offset $mean]

# ----------------------------------------------------------------------------
# Hop figures
# ----------------------------------------------------------------------------

proc leaf_parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set input [clock_input_of [$driver getInst]]
    return [expr {$input eq "NULL" ? "" : [$input getNet]}]
}

# Wire length in um and hops within one leaf, between leaves of one parent
# and others, over pairs of consecutive flops
proc hop_figures {pairs} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0.0
    set kinds [dict create leaf 0 parent 0 other 0]
    foreach pair $pairs {
        lassign $pair from to
        set length [expr {$length + double([span [centre $from] [centre $to]]) / $dbu}]
        set from_leaf [[$from findITerm CLK] getNet]
        set to_leaf   [[$to findITerm CLK] getNet]
        if {$from_leaf eq $to_leaf} {
            dict incr kinds leaf
        } elseif {[leaf_parent $from_leaf] eq [leaf_parent $to_leaf]} {
            dict incr kinds parent
        } else {
            dict incr kinds other
        }
    }
    return [format "%.0f um of hops, %d within one leaf, %d between leaves of one parent, %d others" \
        $length [dict get $kinds leaf] [dict get $kinds parent] [dict get $kinds other]]
}

# Present pairs: each SI pin and the scan flop that drives it through buffers
set pairs {}
foreach flop $flops {
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            lappend pairs [list $inst $flop]
            break
        }
        if {![is_repeater $inst]} {
            break
        }
        set net [[clock_input_of $inst] getNet]
    }
}
puts "scan order: before, [hop_figures $pairs]"

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set old_nets [lsort -unique [lmap flop $flops {[$flop findITerm SI] getNet}]]

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report "# chain position instance; each SDFH passes SI to QN inverted; ordered after the tree"
set pairs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [lindex $heads $chain]
    set previous ""
    set position 0
    foreach flop [lindex $orders $chain] {
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            error "scan order: [$flop getName] has no QN net"
        }
        if {$previous ne ""} {
            lappend pairs [list $previous $flop]
        }
        set previous $flop
        puts $report "$chain $position [$flop getName]"
        incr position
    }
    lassign [lindex $tails $chain] input inversions
    $input disconnect
    $input connect $net
    set length [llength [lindex $orders $chain]]
    set parity [expr {($length + $inversions) % 2}]
    puts $report "# chain $chain: $length flops, scan_out is scan_in [expr {$parity ? {inverted} : {as shifted}}]"
}
close $report
puts "scan order: after, [hop_figures $pairs]"

# Buffers that fed SI pins alone are left without loads.
set removed 0
set pending $old_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set input [clock_input_of $inst]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}
puts "scan order: $chains chains of [join [lmap order $orders {llength $order}] {, }] flops, $removed buffers without loads removed"
