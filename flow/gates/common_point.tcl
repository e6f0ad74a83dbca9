# ============================================================================
# common_point.tcl - common clock point of the pick loop's worst paths
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_gates.tcl]

read_db $::env(GATE_ODB)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(GATE_SPEF)
}

# Clock cells from a register's clock pin up to the clock port, nearest first
proc clock_chain {inst} {
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        lappend chain $cell
        set pin [expr {[gate_is_icg $cell] ? "CLK" : "A"}]
        if {[$cell findITerm $pin] eq "NULL"} {
            break
        }
        set net [[$cell findITerm $pin] getNet]
    }
    return $chain
}

set handle [open $::env(COMMON_POINT_REPORT) w]
set pick [gate_pick_cells]
set paths [find_timing_paths -path_delay max -scenes [lindex $::env(CORNERS) 0] -from $pick -to $pick \
    -group_path_count $::env(COMMON_POINT_PATHS) -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    error "common point: no pick loop path"
}
puts $handle [format "%8s %-44s %-44s %-40s %6s %6s %9s" slack_ps launch capture common_cell below_l below_c latency_ps]
foreach path $paths {
    set launch [sta::sta_to_db_inst [get_property [get_property $path startpoint] instance]]
    set capture [sta::sta_to_db_inst [get_property [get_property $path endpoint] instance]]
    set up_launch [clock_chain $launch]
    set up_capture [clock_chain $capture]
    set common ""
    foreach cell $up_launch {
        if {$cell in $up_capture} {
            set common $cell
            break
        }
    }
    if {$common eq ""} {
        set name "clock port"
        set latency 0.0
        set below_launch [llength $up_launch]
        set below_capture [llength $up_capture]
    } else {
        set name [$common getName]
        set output [expr {[$common findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
        set latency [get_property [get_pins $name/$output] arrival_max_rise]
        set below_launch [lsearch $up_launch $common]
        set below_capture [lsearch $up_capture $common]
    }
    puts $handle [format "%8.2f %-44s %-44s %-40s %6d %6d %9.1f" [get_property $path slack] \
        [$launch getName] [$capture getName] $name $below_launch $below_capture $latency]
}
close $handle
puts "common point: [llength $paths] pick loop paths, report $::env(COMMON_POINT_REPORT)"
