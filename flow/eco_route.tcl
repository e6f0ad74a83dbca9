# ============================================================================
# eco_route.tcl - nets of the memory clock gates routed again
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_gates.odb eco_1_gates.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets that the gates changed
# ----------------------------------------------------------------------------

set changed {}
set handle [open $::env(RESULTS_DIR)/eco_1_gates.nets]
foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: net $name of the gate step is missing"
    }
    lappend changed $net
}
close $handle

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The incremental router takes the nets that change between its start and
# end. Each changed net loses its wires and has one pin taken off and put
# back, which marks it for the router.
global_route -start_incremental
set rerouted 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    incr rerouted
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "eco route: $rerouted nets routed again"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -or_seed $::env(OR_SEED) \
    -drc_report_iter_step 5 -verbose 1]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
    lappend arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
    lappend arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$arguments

set violations 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
    set handle [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {$violations > 0} {
    error "eco route: $violations routing violations, see eco_route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco route: written"
