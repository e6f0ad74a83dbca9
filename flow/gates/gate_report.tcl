# ============================================================================
# gate_report.tcl - gating and pick loop record of a database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_gates.tcl]

foreach file [concat $::env(GATE_ODB) $::env(GATE_SPEF)] {
    if {![file exists $file]} {
        error "gate report: no $file"
    }
}
read_db $::env(GATE_ODB)

# Propagated clocks with the flow's constraints, as the tree step's record
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted parasitics where given, else the tree step's estimate
if {$::env(GATE_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(GATE_SPEF)
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
    estimate_parasitics -placement
}

gate_record $::env(GATE_STAGE) $::env(GATE_RECORD) 1
