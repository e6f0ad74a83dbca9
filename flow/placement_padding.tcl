# ============================================================================
# placement_padding.tcl - room around pin-dense logic for routing
# ============================================================================

# The solver reads its 28-entry table through five 36-bit read ports into
# the operand registers. The AND-OR cells of those multiplexers have up to
# eight inputs each and, packed at the placement density, ask more M2 and
# M3 tracks than the area holds (run 107). Each combinational cell in the
# fan-in of an operand register, back to the first registers, is padded
# for global placement, so that the cluster spreads to the width its pins
# need.
source [file join [file dirname [info script]] floorplan.tcl]

set block [fp_block]

set registers {}
foreach inst [$block getInsts] {
    if {[regexp $::env(SOLVER_PAD_REGISTERS) [string map {\\ {}} [$inst getName]]]
        && [fp_is_register $inst]} {
        lappend registers $inst
    }
}
if {[llength $registers] == 0} {
    error "solver padding: no register matches $::env(SOLVER_PAD_REGISTERS)"
}
set padded [fp_fanin_cells $registers]

set_placement_padding -instances $padded \
    -left $::env(SOLVER_PAD_SITES) -right $::env(SOLVER_PAD_SITES)
puts "solver padding: [llength $padded] cells before [llength $registers] operand registers,\
 $::env(SOLVER_PAD_SITES) sites each side"

# Full adders have five pins in a narrow cell and stand in rows in the
# multipliers and sum trees. They were three times more frequent under the
# M2 edges that global routing overfilled than in the block (run 107), so
# they get room each side.
set adders {}
foreach inst [$block getInsts] {
    if {[string match $::env(ADDER_PAD_MASTERS) [[$inst getMaster] getName]]} {
        lappend adders $inst
    }
}
if {[llength $adders] == 0} {
    error "adder padding: no cell matches $::env(ADDER_PAD_MASTERS)"
}
set_placement_padding -instances $adders \
    -left $::env(ADDER_PAD_SITES) -right $::env(ADDER_PAD_SITES)
puts "adder padding: [llength $adders] cells, $::env(ADDER_PAD_SITES) sites each side"
