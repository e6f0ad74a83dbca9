# ============================================================================
# finish_timing.tcl - routed timing of one mode at one corner
# ============================================================================

# One corner a session, as sign-off times it: the extracted parasitics are
# read for that corner alone, and the committed constraints of the mode once
# the tree exists. The clock slew at the register pins and the spread of the
# port registers about the mean arrival are sign-off figures too.

set mode    $::env(REPORT_MODE)
set corner  $::env(REPORT_CORNER)
set report  $::env(REPORT_FILE)

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}

read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) penkridge_cfr.$mode.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

proc rise_arrival {pin} {
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins of the tree, without macros and clock gates
set clock_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    lappend clock_pins $pin
}

# Registers that take an input port or drive an output port
set port_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getInst] findITerm CLK] ne "NULL"} {
        lappend port_registers [[$iterm getInst] getName]
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend port_registers [[$iterm getInst] getName]
    }
}
set port_registers [lsort -unique $port_registers]

set arrivals {}
set slew     0.0
foreach pin $clock_pins {
    set arrival [rise_arrival $pin]
    if {$arrival ne ""} {
        dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] $arrival
    }
    set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set values [dict values $arrivals]
set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set skew   [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]

set port      0.0
set port_name ""
foreach name $port_registers {
    if {[dict exists $arrivals $name]} {
        set off [expr {abs([dict get $arrivals $name] - $mean)}]
        if {$off > $port} {
            set port      $off
            set port_name $name
        }
    }
}

# Macro clock pins against the mean of the registers
set macro_lines {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[sta::is_clock $pin]} {
            set arrival [rise_arrival $pin]
            lappend macro_lines [format "  %-52s %8.1f %+8.1f" [get_full_name $pin] $arrival \
                [expr {$arrival - $mean}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

set buffers   0
set fanout    0
set pending   [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads   0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
            incr buffers
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    set fanout [expr {max($fanout, $loads)}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable hold  { report_worst_slack -min -digits 1 }
regexp {(-?[0-9]+(?:\.[0-9]+)?)\s*$} $setup -> setup
regexp {(-?[0-9]+(?:\.[0-9]+)?)\s*$} $hold  -> hold

set figures [format "mode %s corner %s setup %s hold %s mean %.1f skew %.1f port %.1f slew %.1f" \
    $mode $corner $setup $hold $mean $skew $port $slew]
set out [open $report w]
puts $out $figures
puts $out "registers timed for the clock: [llength $values] of [llength $clock_pins]"
puts $out "port registers: [llength $port_registers], farthest from the mean $port_name"
puts $out "scan_en tree: $buffers buffers and inverters, largest fanout $fanout"
puts $out "parasitics: $::env(REPORT_SPEF)"
puts $out ""
puts $out [format "  %-52s %8s %8s" "macro clock pin" "ps" "to mean"]
puts $out [join $macro_lines \n]
puts $out ""
close $out
puts "routed timing: $figures"

report_tns -max -digits 1                                           >> $report
report_tns -min -digits 1                                           >> $report
report_clock_skew -digits 1                                         >> $report
report_checks -path_delay max -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1                     >> $report
report_checks -path_delay min -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1                     >> $report
report_checks -path_delay max -group_path_count 100 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 100 -format end -digits 1 >> $report
puts "routed timing: $report"
