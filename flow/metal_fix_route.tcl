# ============================================================================
# metal_fix_route.tcl - changed nets of a metal-only fix routed alone
# ============================================================================

# The scratch layout holds every cell and only the changed nets. Every wire
# near the fix comes back as a fixed shape: other nets' wires as special
# nets, and the changed nets' kept wires as special wires of their own net,
# so that the router joins the new pins to them without touching them.

foreach lef $::env(FIX_LEFS) {
    read_lef $lef
}
read_def $::env(FIX_SCRATCH)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

set changed {}
set handle [open $::env(FIX_HELD).nets]
foreach line [split [string trim [read $handle]] \n] {
    lappend changed [lindex $line 0]
}
close $handle

array set wires {}
set handle [open $::env(FIX_HELD)]
set count 0
while {[gets $handle line] >= 0} {
    set name [lindex $line 0]
    if {![info exists wires($name)]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $name]
            $net setSpecial
        }
        set wires($name) [odb::dbSWire_create $net ROUTED]
    }
    if {[lindex $line 1] eq "via"} {
        set via [$tech findVia [lindex $line 2]]
        if {$via eq "NULL"} {
            set via [$block findVia [lindex $line 2]]
        }
        if {$via eq "NULL"} {
            error "metal fix route: unknown via [lindex $line 2]"
        }
        odb::dbSBox_create $wires($name) $via [lindex $line 3] [lindex $line 4] NONE
    } else {
        odb::dbSBox_create $wires($name) [$tech findLayer [lindex $line 2]] \
            [lindex $line 3] [lindex $line 4] [lindex $line 5] [lindex $line 6] NONE
    }
    incr count
}
close $handle
puts "metal fix route: $count held shapes on [array size wires] nets"

# ----------------------------------------------------------------------------
# Route the changed nets on the fix's layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $::env(FIX_BOTTOM_LAYER)-$::env(FIX_TOP_LAYER)
set_global_routing_layer_adjustment $::env(FIX_BOTTOM_LAYER)-$::env(FIX_TOP_LAYER) 0.25
global_route -congestion_report_file $::env(FIX_OUT)/congestion.rpt -verbose

detailed_route -bottom_routing_layer $::env(FIX_BOTTOM_LAYER) -top_routing_layer $::env(FIX_TOP_LAYER) \
    -output_drc $::env(FIX_OUT)/route_drc.rpt -or_seed 1 -verbose 1

set violations 0
if {[file exists $::env(FIX_OUT)/route_drc.rpt]} {
    set handle [open $::env(FIX_OUT)/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

# The scratch DEF carries the changed nets' new wires alone: the held
# shapes go before it is written.
foreach name [array names wires] {
    odb::dbSWire_destroy $wires($name)
}
write_def $::env(FIX_OUT)/routed.def
# The scratch layout's own faults (held wires meet pins that have no net
# here) stay in the count. The patched layout is checked as a whole.
puts "metal fix route: [llength $changed] nets routed, $violations violations in the scratch layout"
