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
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
set reach  [expr {int($::env(CONGESTION_REPAIR_REACH) * $dbu)}]
set guard  [expr {int($::env(CONGESTION_REPAIR_GUARD) * $dbu)}]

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

    # A route that leaves no edge over stores no markers, and its report
    # would repeat the old ones, so these are cleared first.
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }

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
