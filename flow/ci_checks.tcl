# ============================================================================
# ci_checks.tcl - constraint and layout checks after global placement
# ============================================================================

# One mode a run. Fails on an unconstrained endpoint, a query of the
# constraints that matches nothing, a macro that is unplaced, outside the
# core, off the grid or overlapping another, a supply pin left unconnected,
# or SLVT cells above a quarter of the core cells.

set mode    $::env(CI_MODE)
set report  $::env(CI_REPORT)
set faults  {}

proc fault {text} {
    lappend ::faults $text
    puts "ci_checks: $text"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every object query of the constraints must find something. The queries are
# wrapped while the files are read, and an empty answer is recorded.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::ci_$query
    proc ::$query {args} [format {
        set found [::ci_%1$s {*}$args]
        if {![llength $found]} { lappend ::unmatched "%1$s $args" }
        return $found
    } $query]
}

read_sdc $::env(CI_SDC)
if {[info exists ::env(CI_SDC_EXTRA)] && $::env(CI_SDC_EXTRA) ne ""} {
    read_sdc $::env(CI_SDC_EXTRA)
}

foreach query $queries {
    rename ::$query {}
    rename ::ci_$query ::$query
}
foreach query $unmatched {
    fault "constraint query matches nothing: $query"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set setup_file [file rootname $report].check_setup
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -no_output_delay -loops > $setup_file
set handle [open $setup_file]
set setup_text [string trim [read $handle]]
close $handle

# Spare flip-flops have their clock pins tied off, so they are unclocked on
# purpose. Only register pins on a net that no tie cell drives count.
set kept {}
set unclocked {}
set tied 0
set in_unclocked 0
foreach line [split $setup_text "\n"] {
    if {[regexp {unclocked register/latch pins} $line]} {
        set in_unclocked 1
        continue
    }
    if {$in_unclocked && [regexp {^\s+(\S+)$} $line -> pin_name]} {
        set iterm [$block findITerm $pin_name]
        set driver_master ""
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            foreach net_iterm [[$iterm getNet] getITerms] {
                if {[$net_iterm isOutputSignal]} {
                    set driver_master [[[$net_iterm getInst] getMaster] getName]
                }
            }
        }
        if {[string match TIE* $driver_master]} {
            incr tied
        } else {
            lappend unclocked $pin_name
        }
        continue
    }
    set in_unclocked 0
    if {[string trim $line] ne ""} {
        lappend kept $line
    }
}
if {$tied} {
    puts "ci_checks: $tied register clock pins tied off by tie cells (spare cells), not counted"
}
if {[llength $unclocked]} {
    fault "unclocked register pins in $mode: [llength $unclocked], [join [lrange $unclocked 0 9]]"
}
set setup_text [join $kept "\n"]
if {$setup_text ne ""} {
    fault "check_setup in $mode:\n$setup_text"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core     [$block getCoreArea]
set grid     [[ord::get_db_tech] getManufacturingGrid]
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { fault "no macro in the database" }

foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fault "macro $name is not placed ([$inst getPlacementStatus])"
        continue
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        fault "macro $name has orientation [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fault "macro $name is off the manufacturing grid at $x $y"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr loose
            if {$loose <= 20} {
                fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$loose > 20} { fault "[expr {$loose - 20}] more supply pins are unconnected" }

# The grid and the macros' supply pins joined into one whole. Cells are not
# yet on their rows after global placement, so they are left to the router.
foreach supply {VDD VSS} {
    set errors [file rootname $report].$supply.grid
    if {[catch {check_power_grid -net $supply -floorplanning -error_file $errors} message]} {
        fault "supply grid $supply is not whole: $message"
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

report_worst_slack -max -digits 1                                   > $report
report_tns -digits 1                                               >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 \
    -fields {slew capacitance fanout} -digits 1                    >> $report

# SLVT enters only through repair in layout, and stays at most a quarter
if {$cells && $slvt > 0.25 * $cells} {
    fault "SLVT cells are [format %.1f [expr {100.0 * $slvt / $cells}]]% of the core cells, above 25%"
}

set summary "ci_checks $mode: [llength $macros] macros, $cells core cells, $slvt SLVT, [llength $faults] faults"
set handle [open $report a]
puts $handle $summary
foreach text $faults { puts $handle "FAULT: $text" }
close $handle

puts $summary
if {[llength $faults]} {
    puts "CI CHECKS FAIL ($mode)"
    exit 1
}
puts "CI CHECKS PASS ($mode)"
