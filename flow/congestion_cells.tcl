# ============================================================================
# congestion_cells.tcl - registers and cells behind a congested area
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

read_db $::env(CONGESTION_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(CONGESTION_BOX) box_x1 box_y1 box_x2 box_y2
set depth_limit 10

# Register groups: the name without bit indices
proc register_group {inst} {
    regsub -all {\[[0-9]+\]} [$inst getName] {[]} name
    regsub {\$.*$} $name {} name
    return $name
}

# Registers reached from an instance within the depth limit, in one direction
proc reached_registers {start direction depth_limit} {
    set seen [dict create [$start getName] 1]
    set frontier [list $start]
    set found {}
    for {set level 0} {$level < $depth_limit && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {$direction eq "in" && ![$iterm isInputSignal]} {
                    continue
                }
                if {$direction eq "out" && ![$iterm isOutputSignal]} {
                    continue
                }
                foreach other [$net getITerms] {
                    set peer [$other getInst]
                    if {$direction eq "in" && ![$other isOutputSignal]} {
                        continue
                    }
                    if {$direction eq "out" && ![$other isInputSignal]} {
                        continue
                    }
                    if {[dict exists $seen [$peer getName]]} {
                        continue
                    }
                    dict set seen [$peer getName] 1
                    if {[fp_is_register $peer]} {
                        lappend found $peer
                    } else {
                        lappend next $peer
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# ----------------------------------------------------------------------------
# Cells in the area
# ----------------------------------------------------------------------------

set cells {}
set cell_area 0.0
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x < $box_x1 || $x > $box_x2 || $y < $box_y1 || $y > $box_y2} {
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    regsub {_ASAP7_75t_.*$} [$master getName] {} kind
    regsub {x[0-9p]+f?$} $kind {} kind
    dict incr masters $kind
}
set box_area [expr {($box_x2 - $box_x1) * ($box_y2 - $box_y1)}]
puts [format "congestion: %d cells in (%.1f %.1f) (%.1f %.1f) um, %.0f%% of the area" \
    [llength $cells] $box_x1 $box_y1 $box_x2 $box_y2 [expr {100.0 * $cell_area / $box_area}]]
puts "congestion: cell kinds"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "  %-16s %5d" $kind $count]
}

# ----------------------------------------------------------------------------
# Register groups that feed and take the cells
# ----------------------------------------------------------------------------

foreach direction {in out} {
    set groups [dict create]
    set spans [dict create]
    foreach inst $cells {
        if {[fp_is_register $inst]} {
            dict incr groups "[register_group $inst] (in the area)"
            continue
        }
        foreach register [reached_registers $inst $direction $depth_limit] {
            set group [register_group $register]
            dict incr groups $group
            lassign [$register getLocation] x y
            dict lappend spans $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
        }
    }
    puts "congestion: register groups reached from the cells, direction $direction"
    set shown 0
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        set where ""
        if {[dict exists $spans $group]} {
            set xs {}
            set ys {}
            foreach {x y} [dict get $spans $group] {
                lappend xs $x
                lappend ys $y
            }
            set where [format "x %.0f..%.0f y %.0f..%.0f" [tcl::mathfunc::min {*}$xs] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
        }
        puts [format "  %-56s %6d  %s" $group $count $where]
        if {[incr shown] == 25} {
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Nets of the congestion report
# ----------------------------------------------------------------------------

if {[info exists ::env(CONGESTION_NETS)] && $::env(CONGESTION_NETS) ne ""} {
    puts "congestion: nets named at the area, with fanout and span"
    foreach name $::env(CONGESTION_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "congestion: net $name not found"
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs [expr {double($x) / $dbu}]
            lappend ys [expr {double($y) / $dbu}]
        }
        puts [format "  %-12s fanout %3d  span %5.1f x %5.1f um" $name [expr {[llength $xs] - 1}] \
            [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
            [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    }
}

# ----------------------------------------------------------------------------
# Cell places for the congestion picture
# ----------------------------------------------------------------------------

if {[info exists ::env(CONGESTION_CSV)] && $::env(CONGESTION_CSV) ne ""} {
    set operands {}
    foreach inst [$block getInsts] {
        if {[regexp $::env(SOLVER_PAD_REGISTERS) [string map {\\ {}} [$inst getName]]]
            && [fp_is_register $inst]} {
            lappend operands $inst
        }
    }
    array set cone {}
    foreach inst [fp_fanin_cells $operands] {
        set cone([$inst getName]) 1
    }
    set csv [open $::env(CONGESTION_CSV) w]
    puts $csv "x,y,class"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        if {[info exists cone([$inst getName])]} {
            set class operand_fanin
        } elseif {[info exists ::env(ADDER_PAD_MASTERS)]
                  && [string match $::env(ADDER_PAD_MASTERS) [$master getName]]} {
            set class adder
        } elseif {![fp_is_register $inst]} {
            set class cell
        } elseif {[regexp $::env(SOLVER_PAD_REGISTERS) $name]} {
            set class operand_register
        } elseif {[string match u_solver.g_entry* $name]} {
            set class table_register
        } else {
            set class register
        }
        lassign [$inst getLocation] x y
        puts $csv [format "%.2f,%.2f,%s" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $class]
    }
    close $csv
    puts "congestion: cell places written to $::env(CONGESTION_CSV)"
}
