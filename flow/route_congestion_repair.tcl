# ============================================================================
# route_congestion_repair.tcl - cells spread under overfull route edges
# ============================================================================

# The router ends its rounds once no edge is short of real tracks, and leaves
# single tracks over the adjusted capacity scattered on M2 among dense rows
# (run 107). Cells under each such edge get padding, detailed placement
# spreads them within their rows, and only the nets of the moved cells are
# routed again. The rounds stop when no edge is over. Growing padding once
# pushed cells of critical paths aside so far that setup failed by 143 ps,
# so cells near the edges with little setup slack are locked in place for
# each round and are not padded, and the step stops the flow when setup at
# global routing fails all the same.
#
# Rounds past the best one can undo the repair, as in run 801, where 9 edges
# grew to 271 by round 12. With CONGESTION_REPAIR_STOP = progress the rounds
# also stop at the first one that leaves as many edges as the round before
# or more, and the best round is put back. The default, fixed, runs the
# rounds until no edge is left or the ceiling is reached, as releases 1.0 to
# 1.4 were built, and release 1.4's fix depends on 1.3's database as it is.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set reach  [expr {int($::env(CONGESTION_REPAIR_REACH) * $dbu)}]
set guard  [expr {int($::env(CONGESTION_REPAIR_GUARD) * $dbu)}]
set stop   fixed
if {[info exists ::env(CONGESTION_REPAIR_STOP)]} {
    set stop $::env(CONGESTION_REPAIR_STOP)
}
if {$stop ni {fixed progress}} {
    error "congestion repair: CONGESTION_REPAIR_STOP is '$stop', not fixed or progress"
}

# Least setup slack at any signal pin of a cell
proc cell_slack {inst} {
    set least 1e30
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
        if {$slack ne "INF" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

proc overfull_boxes {report} {
    if {![file exists $report]} {
        set markers [[ord::get_db_block] findMarkerCategory "Global route"]
        if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
            error "congestion repair: $report was not written, though the route has markers"
        }
        set handle [open $report w]
        close $handle
        return {}
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    return [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
}

# A route that leaves no edge over stores no markers, and its report
# would repeat the old ones, so these are cleared before each route.
proc clear_route_markers {block} {
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
}

proc placement_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        lappend state $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
    }
    return $state
}

proc file_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Best round so far, from the route before the first
if {$stop eq "progress"} {
    set kept_guides $::env(RESULTS_DIR)/congestion_repair_kept.guide
    set padding     {}
    set edges       [expr {[llength [overfull_boxes $report]] / 5}]
    set history     [list [list 0 $edges - -]]
    set best        [dict create round 0 edges $edges report $report \
                         places [placement_state $block] padding {}]
    write_guides $kept_guides
    if {$edges == 0} {
        set stop_reason "no edge was over before the first round"
    } else {
        set stop_reason "the ceiling of $::env(CONGESTION_REPAIR_ROUNDS) rounds was reached"
    }
}

for {set round 1} {$round <= $::env(CONGESTION_REPAIR_ROUNDS)} {incr round} {
    set boxes [overfull_boxes $report]
    if {[llength $boxes] == 0} {
        break
    }

    # Cells whose centre lies within the reach of an edge, taps and fillers
    # aside, are padded. Those with little slack there or within the guard
    # around it are locked instead.
    estimate_parasitics -global_routing
    set reaches {}
    set guards {}
    foreach {match x1 y1 x2 y2} $boxes {
        foreach {list margin} [list reaches $reach guards [expr {$reach + $guard}]] {
            lappend $list [list [expr {int($x1 * $dbu) - $margin}] [expr {int($y1 * $dbu) - $margin}] \
                              [expr {int($x2 * $dbu) + $margin}] [expr {int($y2 * $dbu) + $margin}]]
        }
    }
    set cells {}
    set locked {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near 0
        foreach area $guards {
            lassign $area ax1 ay1 ax2 ay2
            if {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2} {
                set near 1
                break
            }
        }
        if {!$near} {
            continue
        }
        if {[cell_slack $inst] < $::env(CONGESTION_REPAIR_SLACK)} {
            lappend locked $inst
            continue
        }
        foreach area $reaches {
            lassign $area ax1 ay1 ax2 ay2
            if {$x >= $ax1 && $x <= $ax2 && $y >= $ay1 && $y <= $ay2} {
                lappend cells $inst
                break
            }
        }
    }
    puts "congestion repair: round $round, [expr {[llength $boxes] / 5}] edges,\
 [llength $cells] cells padded, [llength $locked] locked"

    clear_route_markers $block

    global_route -start_incremental
    if {[llength $cells]} {
        set_placement_padding -instances $cells -left [expr {2 * $round}] -right [expr {2 * $round}]
    }
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set report $::env(REPORTS_DIR)/congestion_repair_$round.rpt
    file delete $report
    global_route -end_incremental -congestion_report_file $report

    # Progress stop
    if {$stop eq "progress"} {
        foreach inst $cells {
            dict set padding $inst [expr {2 * $round}]
        }
        set edges [expr {[llength [overfull_boxes $report]] / 5}]
        lappend history [list $round $edges [llength $cells] [llength $locked]]
        if {$edges >= [dict get $best edges]} {
            set stop_reason "round $round left $edges edges against [dict get $best edges] before it"
            break
        }
        set best [dict create round $round edges $edges report $report \
                      places [placement_state $block] padding $padding]
        write_guides $kept_guides
        if {$edges == 0} {
            set stop_reason "round $round left no edge over"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Best round put back
# ----------------------------------------------------------------------------

# Cells go back to their places of the best round within an incremental
# route, and the padding of the later rounds is undone. The nets rerouted
# around the congestion keep the routes of the later rounds, so the router
# reads the best round's guides afterwards. The restore must reproduce that
# round's edges and guides exactly, or the flow stops.
if {$stop eq "progress"} {
    set taken    [lindex $history end 0]
    set restored [dict get $best round]
    if {$restored != $taken} {
        clear_route_markers $block
        global_route -start_incremental
        foreach {inst location orient status} [dict get $best places] {
            if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
                $inst setOrient $orient
                $inst setLocation {*}$location
            }
            if {[$inst getPlacementStatus] ne $status} {
                $inst setPlacementStatus $status
            }
        }
        set report $::env(REPORTS_DIR)/congestion_repair_restored.rpt
        file delete $report
        global_route -end_incremental -congestion_report_file $report

        set groups {}
        dict for {inst sites} $padding {
            set kept_sites $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
            if {[dict exists [dict get $best padding] $inst]} {
                set kept_sites [dict get $best padding $inst]
            }
            if {$kept_sites != $sites} {
                dict lappend groups $kept_sites $inst
            }
        }
        dict for {sites insts} $groups {
            set_placement_padding -instances $insts -left $sites -right $sites
        }

        clear_route_markers $block
        read_guides $kept_guides
        global_route -start_incremental
        file delete $report
        global_route -end_incremental -congestion_report_file $report

        # Restore check
        set restored_guides $::env(RESULTS_DIR)/congestion_repair_restored.guide
        write_guides $restored_guides
        set boxes    [overfull_boxes $report]
        set expected [overfull_boxes [dict get $best report]]
        set faults   {}
        if {[llength $boxes] != [llength $expected]} {
            lappend faults "[expr {[llength $boxes] / 5}] edges, not [dict get $best edges]"
        } elseif {$boxes ne $expected} {
            lappend faults "other edges than round $restored"
        }
        if {[file_text $restored_guides] ne [file_text $kept_guides]} {
            lappend faults "guides differ from round $restored"
        }
        if {[llength $faults]} {
            write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
            error "congestion repair: restoring round $restored failed: [join $faults {, }]"
        }
        file delete $restored_guides
    }
    file delete $kept_guides

    # Rounds report
    set lines [list "stop on progress, ceiling $::env(CONGESTION_REPAIR_ROUNDS) rounds"]
    lappend lines [format "%-6s %6s %7s %7s" round edges padded locked]
    foreach entry $history {
        lappend lines [format "%-6s %6s %7s %7s" {*}$entry]
    }
    lappend lines "rounds taken $taken, stopped because $stop_reason"
    lappend lines "round $restored kept, [dict get $best edges] edges left"
    set handle [open $::env(REPORTS_DIR)/congestion_repair_rounds.rpt w]
    foreach line $lines {
        puts "congestion repair: $line"
        puts $handle $line
    }
    close $handle
}

# The edges left over, for the congestion report of flow.mk
set boxes [overfull_boxes $report]
file copy -force $report $::env(REPORTS_DIR)/congestion_final.rpt
puts "congestion repair: [expr {[llength $boxes] / 5}] edges left over the adjusted capacity"

check_placement -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack -max] < 0} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
    write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
    error "congestion repair: setup fails after the rounds, at [sta::worst_slack -max]"
}
write_guides $::env(RESULTS_DIR)/route.guide
