# ============================================================================
# readin_timing.tcl - pin slacks of the block, alone or read in at a top
# ============================================================================

set corner $::env(READIN_CORNER)
set side   $::env(READIN_SIDE)
set report $::env(READIN_REPORT)
set name   $::env(DESIGN_NAME)
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "readin link: $text"
}

# Object names with their bus brackets taken literally
proc exact {text} {
    regsub -all {([][])} $text {\\\1}
}

# Earliest and latest clock arrival behind the block's clock pin, with the
# clock tree path of a timing view included
proc clock_tree_span {} {
    with_output_to_variable text {
        report_clock_latency -include_internal_latency -digits 3
    }
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $text -> early late]} {
        error "readin timing: no clock latency in\n$text"
    }
    return [list $early $late]
}

# ----------------------------------------------------------------------------
# Block: the routed layout with its own parasitics and constraints
# ----------------------------------------------------------------------------

# The views are written with scan_en free, so the shift arcs are compared
# too, and the ports keep their drivers and loads, which the top sets at its
# own ports in the same form.
if {$side eq "block"} {
    define_corners $corner
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
    read_db $::env(READIN_BLOCK_ODB)
    read_spef $::env(READIN_BLOCK_SPEF)

    # The constraints are read as before the tree, so that the port delays
    # count from the clock edge at clk with no -reference_pin. They are set
    # again below from the mean clock arrival at the registers, which the
    # top takes from this report, so that both sessions count from one
    # reference. They are those of the configuration being built: the
    # block's own folder or a speed grade's.
    set constraints [file join $::env(DESIGN_HOME) constraints]
    if {[info exists ::env(CONSTRAINTS_DIR)] && $::env(CONSTRAINTS_DIR) ne ""} {
        set constraints $::env(CONSTRAINTS_DIR)
    }
    set ::clock_tree_built 0
    set ::scan_en_free 1
    source [file join $constraints $name.func.sdc]
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1

    set reference [format %.3f [mean_clock_arrival clk]]
    set inputs    [all_inputs -no_clocks]
    set outputs   [all_outputs]
    set_input_delay  -clock clk -max [expr {$input_max + $reference}]  $inputs
    set_input_delay  -clock clk -min $reference                         $inputs
    set_output_delay -clock clk -max [expr {$output_max - $reference}] $outputs
    set_output_delay -clock clk -min [expr {-$reference}]              $outputs

    set pins {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
            lappend pins [list [$bterm getName] [string tolower [$bterm getIoType]] \
                [get_ports [exact [$bterm getName]]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Top: the fixture with the views as delivered, beside the kit's
# ----------------------------------------------------------------------------

if {$side eq "top"} {
    set views $::env(READIN_VIEWS)
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_lef [file join $views $name.lef]
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty $library
    }
    read_liberty [file join $views $name.$corner.lib]
    read_verilog $::env(READIN_TOP_NETLIST)
    link_design $::env(READIN_TOP)

    # Link: every instance has a master and a Liberty cell
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [get_cells [exact [$inst getName]]]
        if {[llength [get_lib_cells -quiet -of_objects $cell]] != 1} {
            fault "instance [$inst getName] of [[$inst getMaster] getName] has no Liberty cell"
        }
    }

    # Link: the block's pins agree between the abstract, the timing view and
    # the top's connections
    set block ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $name} {
            set block $inst
        }
    }
    if {$block eq ""} {
        error "readin link: the top has no instance of $name"
    }
    set prefix [$block getName]
    set library_cell [get_lib_cells -quiet -of_objects [get_cells [exact $prefix]]]
    set liberty_pins {}
    if {[llength $library_cell] == 1} {
        foreach port [get_lib_pins -quiet [get_full_name $library_cell]/*] {
            lappend liberty_pins [get_property $port name]
        }
    }
    set lef_pins {}
    foreach mterm [[$block getMaster] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$mterm getName]
        }
    }
    foreach pin $lef_pins {
        if {$pin ni $liberty_pins} {
            fault "pin $pin of the abstract is missing from the $corner timing view"
        }
        if {[[$block findITerm $pin] getNet] eq "NULL"} {
            fault "pin $pin of the abstract is not connected at the top"
        }
    }
    foreach pin $liberty_pins {
        if {$pin ni $lef_pins} {
            fault "pin $pin of the $corner timing view is missing from the abstract"
        }
    }
    set connected 0
    foreach iterm [$block getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            incr connected
        }
    }
    puts [format "readin link: %d instances, %s with %d abstract pins, %d timing view pins, %d connected" \
        [llength [[ord::get_db_block] getInsts]] $prefix [llength $lef_pins] [llength $liberty_pins] $connected]

    # Mean clock arrival at the block's registers, as the block's session
    # of this corner measured it
    proc block_clock_reference {} {
        set handle [open $::env(READIN_BLOCK_REPORT)]
        set text [read $handle]
        close $handle
        if {![regexp -line {^clock reference (-?[0-9.]+)$} $text -> reference]} {
            error "readin timing: no clock reference in $::env(READIN_BLOCK_REPORT)"
        }
        set ::reference $reference
        return $reference
    }
    source $::env(READIN_TOP_SDC)
    if {![info exists ::reference]} {
        error "readin timing: $::env(READIN_TOP_SDC) takes no clock reference from the block"
    }

    set pins {}
    foreach pin $lef_pins {
        if {$pin ne "clk"} {
            set mterm [[$block getMaster] findMTerm $pin]
            lappend pins [list $pin [string tolower [$mterm getIoType]] [get_pins [exact $prefix/$pin]]]
        }
    }
}

# ----------------------------------------------------------------------------
# Slack at each pin
# ----------------------------------------------------------------------------

# Inputs are taken at the paths from the port or into the block's pin,
# outputs at the paths to the port or through the block's pin.
proc worst_slack {side direction object delay} {
    if {$direction eq "input"} {
        set option [expr {$side eq "block" ? "-from" : "-to"}]
    } else {
        set option [expr {$side eq "block" ? "-to" : "-through"}]
    }
    set ends [find_timing_paths $option $object -path_delay $delay]
    if {![llength $ends]} {
        return "-"
    }
    return [format "%.1f" [get_property [lindex $ends 0] slack]]
}

puts [format "readin clock: %s %s, period %.1f ps" $side $corner [get_property [get_clocks clk] period]]

set out [open $report w]
puts $out "# readin timing: $side $corner"
puts $out [format "clock reference %.3f" $reference]
puts $out [format "clock tree path %.3f %.3f" {*}[clock_tree_span]]
foreach entry [lsort -dictionary -index 0 $pins] {
    lassign $entry pin direction object
    puts $out [format "%-20s %-6s %8s %8s" $pin $direction \
        [worst_slack $side $direction $object max] [worst_slack $side $direction $object min]]
}
puts $out ""
close $out

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} -digits 1 >> $report

if {[llength $faults]} {
    error "readin link: [llength $faults] faults"
}
puts "readin timing: $side $corner written"
