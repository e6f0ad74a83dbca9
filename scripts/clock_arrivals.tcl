# ============================================================================
# clock_arrivals.tcl - clock arrivals of a unit against its feeding unit
# ============================================================================

# Run in the flow's session (make r15-clock-arrivals) on a database after the
# tree: ARRIVAL_ODB, ARRIVAL_CORNER (slow or fast), ARRIVAL_PAIRS as
# LAUNCH:CAPTURE unit names, ARRIVAL_REPORT. ARRIVAL_SPEF, if set, gives
# extracted parasitics instead of the placement estimate.
#
# Each capture register is paired with the launch unit's registers in the
# fan-in of its D pin, through at most ten combinational cells. The arrival
# at a clock pin is the rising arrival at the corner. The nominal figures
# are taken with the derates removed. The hold figures take the late
# capture against the early launch, as a hold path report shows them before
# the reconvergence credit, since the derates alone put a capture register
# about a tenth of the tree delay behind its launch there.

set odb     $::env(ARRIVAL_ODB)
set corner  $::env(ARRIVAL_CORNER)
set report  $::env(ARRIVAL_REPORT)
set spef    [expr {[info exists ::env(ARRIVAL_SPEF)] ? $::env(ARRIVAL_SPEF) : ""}]

foreach file [concat $odb $spef] {
    if {![file exists $file]} {
        error "clock arrivals: no $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries, layout, parasitics and constraints
# ----------------------------------------------------------------------------

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $odb
if {$spef ne ""} {
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
    estimate_parasitics -placement
}
set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) penkridge_cfr.func.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Registers and their feeders
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL"
                  && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}]
}

proc in_unit {inst unit} {
    return [string match "${unit}.*" [plain [$inst getName]]]
}

# Registers of the unit that reach a net through at most ten combinational
# cells, each net walked once for each unit
proc feeders {net unit depth} {
    set key "$unit,[$net getName]"
    if {[info exists ::feeders_of($key)]} {
        return $::feeders_of($key)
    }
    set ::feeders_of($key) {}
    set found {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && $depth <= 10} {
        set inst [$driver getInst]
        if {[is_register $inst]} {
            if {[in_unit $inst $unit]} {
                set found [list $inst]
            }
        } elseif {![[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                    && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    lappend found {*}[feeders [$iterm getNet] $unit [expr {$depth + 1}]]
                }
            }
            set found [lsort -unique $found]
        }
    }
    set ::feeders_of($key) $found
    return $found
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising arrival at a register's clock pin, early and late, in ps
proc arrival {inst} {
    set name [$inst getName]
    if {[info exists ::arrival_of($name)]} {
        return $::arrival_of($name)
    }
    with_output_to_variable text {
        report_arrival -scene $::corner -digits 3 [get_pins $name/CLK]
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "clock arrivals: no rising arrival at $name/CLK"
    }
    set ::arrival_of($name) [list $early $late]
    return $::arrival_of($name)
}

# Leaf net of a register's clock pin and the net above its leaf buffer
proc leaf_nets {inst} {
    set net [[$inst findITerm CLK] getNet]
    set above ""
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set above [[$iterm getNet] getName]
            }
        }
    }
    return [list [$net getName] $above]
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(floor($share * ([llength $sorted] - 1)))}]]
}

set lines {}
set pair_list {}
foreach pair $::env(ARRIVAL_PAIRS) {
    lassign [split $pair :] launch_unit capture_unit
    set captures {}
    foreach inst [$block getInsts] {
        if {[is_register $inst] && [in_unit $inst $capture_unit] && [$inst findITerm D] ne "NULL"} {
            set net [[$inst findITerm D] getNet]
            if {$net ne "NULL"} {
                set launches [feeders $net $launch_unit 0]
                if {[llength $launches]} {
                    lappend captures [list $inst $launches]
                }
            }
        }
    }
    if {![llength $captures]} {
        error "clock arrivals: no register of $capture_unit is fed by $launch_unit"
    }
    lappend pair_list [list $launch_unit $capture_unit $captures]
}

# Hold view with the derates first, then nominal arrivals without them
foreach view {hold nominal} {
    if {$view eq "nominal"} {
        unset_timing_derate
        array unset ::arrival_of
    }
    foreach entry $pair_list {
        lassign $entry launch_unit capture_unit captures
        set differences {}
        set capture_arrivals {}
        set launch_arrivals {}
        set launch_names {}
        set later 0
        set shared 0
        foreach capture $captures {
            lassign $capture inst launches
            lassign [arrival $inst] early late
            set capture_mid [expr {$view eq "hold" ? $late : ($early + $late) / 2.0}]
            lappend capture_arrivals $capture_mid
            set launch_mids {}
            foreach launch $launches {
                lassign [arrival $launch] launch_early launch_late
                lappend launch_mids [expr {$view eq "hold" ? $launch_early : ($launch_early + $launch_late) / 2.0}]
                if {![info exists launch_seen([$launch getName])]} {
                    set launch_seen([$launch getName]) 1
                    lappend launch_arrivals [lindex $launch_mids end]
                }
                if {[lindex [leaf_nets $inst] 0] eq [lindex [leaf_nets $launch] 0]} {
                    incr shared
                }
            }
            set difference [expr {$capture_mid - [mean $launch_mids]}]
            lappend differences $difference
            if {$difference > 0.0} {
                incr later
            }
        }
        array unset launch_seen
        lappend lines [format "%-8s %-12s -> %-12s %5d captures %5d launches  capture %6.1f  launch %6.1f ps" \
            $view $launch_unit $capture_unit [llength $captures] [llength $launch_arrivals] \
            [mean $capture_arrivals] [mean $launch_arrivals]]
        lappend lines [format "%-8s capture minus launch: mean %+6.1f, 10th %+6.1f, median %+6.1f, 90th %+6.1f ps,\
 %d of %d captures later, %d pairs on one leaf net" \
            $view [mean $differences] [percentile $differences 0.1] [percentile $differences 0.5] \
            [percentile $differences 0.9] $later [llength $captures] $shared]
    }
}

# ----------------------------------------------------------------------------
# Whole units, nominal
# ----------------------------------------------------------------------------

foreach entry $pair_list {
    lassign $entry launch_unit capture_unit
    foreach unit [list $launch_unit $capture_unit] {
        if {[info exists unit_done($unit)]} {
            continue
        }
        set unit_done($unit) 1
        set values {}
        set leaves {}
        foreach inst [$block getInsts] {
            if {[is_register $inst] && [in_unit $inst $unit]} {
                lappend values [expr {[tcl::mathop::+ {*}[arrival $inst]] / 2.0}]
                lappend leaves [lindex [leaf_nets $inst] 0]
            }
        }
        lappend lines [format "nominal  unit %-12s %5d registers on %4d leaf nets, arrival mean %6.1f,\
 10th %6.1f, 90th %6.1f ps" $unit [llength $values] [llength [lsort -unique $leaves]] \
            [mean $values] [percentile $values 0.1] [percentile $values 0.9]]
    }
}

set handle [open $report w]
puts $handle "database: $odb, corner $corner, parasitics [expr {$spef eq "" ? "placement estimate" : $spef}]"
foreach line $lines {
    puts $handle $line
    puts "clock arrivals: $line"
}
close $handle
puts "clock arrivals: written $report"
