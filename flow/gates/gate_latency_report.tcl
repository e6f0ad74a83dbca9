# ============================================================================
# gate_latency_report.tcl - gate clock pin latency against the registers
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_gates.tcl]

read_db $::env(GATE_ODB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
estimate_parasitics -placement
report_worst_slack -max

# Mean late arrival of every register clock pin at the slow corner
proc latency_of {pin} {
    return [get_property $pin arrival_max_rise]
}

set sum 0.0
set count 0
set unclocked 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![gate_is_register $inst]} {
        continue
    }
    set arrival [latency_of [get_pins [$inst getName]/CLK]]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set sum [expr {$sum + $arrival}]
        incr count
    } else {
        incr unclocked
    }
}
if {!$count} {
    error "gate latencies: no register clock pin has an arrival"
}
set mean [expr {$sum / $count}]

# Each gate's clock pin against that mean, by the class of GATE_LATENCY
set handle [open $::env(GATE_LATENCY_REPORT) w]
puts $handle [format "registers %d, mean clock arrival %.1f ps, %d registers without a clock arrival" \
    $count $mean $unclocked]
puts $handle [format "%-60s %9s %7s %9s %9s" gate registers macros class latency_ps]
foreach gate [gate_clock_gates] {
    lassign [gate_bank $gate] registers macros
    set class [gate_latency [llength $registers] [llength $macros]]
    set latency [expr {[latency_of [get_pins [$gate getName]/CLK]] - $mean}]
    puts $handle [format "%-60s %9d %7d %9s %9.1f" [$gate getName] [llength $registers] [llength $macros] $class $latency]
}
close $handle
puts "gate latencies: [llength [gate_clock_gates]] gates against $count registers, report $::env(GATE_LATENCY_REPORT)"
