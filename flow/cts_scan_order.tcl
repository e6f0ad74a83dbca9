# ============================================================================
# cts_scan_order.tcl - scan chains stitched again in clock-tree order
# ============================================================================

# The stitch after global placement follows columns of flops, so about two
# hops in five join flops on leaves of different branches, and those hops
# took most of the hold buffers. Here the flops are pooled by the clock net
# above their leaf, since the clock paths of such flops share every buffer
# above the leaf and a hop between them needs no hold buffer. The chains
# keep the stripes and the way up and down of the first stitch, with whole
# pools in place of single flops.

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock tree queries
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

proc parent_of {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return $net
    }
    set input [clock_input_of [$driver getInst]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "scan order: clock net [$net getName] has a driver without a clock input"
    }
    return [$input getNet]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
        lappend flops $inst
    }
}

# ----------------------------------------------------------------------------
# Pools
# ----------------------------------------------------------------------------

array set members {}
foreach flop $flops {
    lappend members([parent_of [[$flop findITerm CLK] getNet]]) [list $flop [centre $flop]]
}

# Each pool as its centre and its flops with their centres
proc pool_of {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1 0]}]
        set y [expr {$y + [lindex $item 1 1]}]
    }
    return [list [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]] $items]
}

set pools {}
foreach net [array names members] {
    lappend pools [pool_of $members($net)]
}
set pools [lsort -real -index {0 0} $pools]

# ----------------------------------------------------------------------------
# Tours
# ----------------------------------------------------------------------------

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

# The flops of a pool from the nearest to a point on, each next the nearest
# to the last
proc tour {items x y} {
    set order {}
    while {[llength $items]} {
        set next [nearest $items $x $y]
        set items [lsearch -all -inline -not -exact $items $next]
        lappend order $next
        lassign [lindex $next 1] x y
    }
    return [shorten $order]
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
# Stripes of pools, each run north and back south
# ----------------------------------------------------------------------------

# Chain i takes the pools of stripe i, from west to east, with the lengths
# of the first stitch, so that each chain keeps its length and its parity at
# the ports. A pool that straddles two stripes is split by x.
set count [llength $flops]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend sizes [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
}

set stripes {}
set stripe  {}
set room    [lindex $sizes 0]
while {[llength $pools]} {
    set pool  [lindex $pools 0]
    set pools [lrange $pools 1 end]
    set items [lindex $pool 1]
    if {[llength $items] > $room} {
        set items [lsort -real -index {1 0} $items]
        set pools [linsert $pools 0 [pool_of [lrange $items $room end]]]
        set pool  [pool_of [lrange $items 0 [expr {$room - 1}]]]
    }
    lappend stripe $pool
    incr room -[llength [lindex $pool 1]]
    if {$room == 0} {
        lappend stripes $stripe
        set stripe {}
        set room [lindex $sizes [llength $stripes]]
    }
}

# The pools west of the stripe's middle run north, the others south. The
# last pool is toured from the scan_out port backwards, so that the chain
# ends next to it.
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lindex $stripes $chain]
    set middle [lindex [lsort -real [lmap pool $stripe {lindex $pool 0 0}]] [expr {[llength $stripe] / 2}]]
    set north {}
    set south {}
    foreach pool $stripe {
        if {[lindex $pool 0 0] < $middle} {
            lappend north $pool
        } else {
            lappend south $pool
        }
    }
    set run [concat [lsort -real -increasing -index {0 1} $north] [lsort -real -decreasing -index {0 1} $south]]

    set order {}
    lassign [port_point [lindex $scan_in $chain]] x y
    foreach pool [lrange $run 0 end-1] {
        set flops_of_pool [tour [lindex $pool 1] $x $y]
        lappend order {*}[lmap item $flops_of_pool {lindex $item 0}]
        lassign [lindex $flops_of_pool end 1] x y
    }
    set last [lreverse [tour [lindex $run end 1] {*}[port_point [lindex $scan_out $chain]]]]
    lappend order {*}[lmap item $last {lindex $item 0}]
    lappend orders $order
}

# ----------------------------------------------------------------------------
# Hop figures
# ----------------------------------------------------------------------------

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
        } elseif {[parent_of $from_leaf] eq [parent_of $to_leaf]} {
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
