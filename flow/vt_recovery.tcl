# ============================================================================
# vt_recovery.tcl - SLVT cells back to LVT where setup allows
# ============================================================================

# Setup at the slow corner alone, on this session's extraction of the
# routed wires, with the committed functional constraints, as the routed
# timing reports read it.
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(RESULTS_DIR)/5_route.odb
source [file join [file dirname [info script]] layer_rc.tcl]

# Timing repair takes SLVT cells wherever they are the cheapest fix. Each
# one goes back to its LVT twin, which has the same footprint and pins, so
# no wire changes, unless the paths through it then fall under the floor:
# the setup slack before the step, or vt_floor (VT_FLOOR, 25 ps unless set)
# if that is lower. Cells are swapped in tranches from the most slack down,
# and after each tranche every swapped cell on a path under the floor goes
# back to SLVT.
set vt_floor     [expr {[info exists ::env(VT_FLOOR)] ? $::env(VT_FLOOR) : 25.0}]
set vt_tranches  {400 250 160 110 80 60 45 35}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_vt.spef
read_spef $::env(RESULTS_DIR)/5_4_vt.spef

set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) penkridge_cfr.func.sdc]
set_propagated_clock [all_clocks]

proc output_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc twin {inst flavour} {
    set name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_(SL|L)$} $name "_ASAP7_75t_$flavour" other
    return [[ord::get_db] findMaster $other]
}

# ----------------------------------------------------------------------------
# Cells and floor
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set wns_before [sta::worst_slack -max]
set floor [expr {min($wns_before, $vt_floor)}]

set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]] || [$master getType] ne "CORE"} {
        continue
    }
    if {[twin $inst L] eq "NULL"} {
        error "vt recovery: no LVT twin of [$master getName]"
    }
    lappend candidates $inst
}
set slvt_before [llength $candidates]
puts [format "vt recovery: %d SLVT cells, worst setup %.1f ps, floor %.1f ps" \
    $slvt_before $wns_before $floor]

# ----------------------------------------------------------------------------
# Tranches
# ----------------------------------------------------------------------------

array set swapped {}
foreach threshold $vt_tranches {
    set tranche {}
    set left {}
    foreach inst $candidates {
        if {[output_slack $inst] >= $threshold} {
            replace_cell [$inst getName] [[twin $inst L] getName]
            set swapped($inst) 1
            lappend tranche $inst
        } else {
            lappend left $inst
        }
    }
    set candidates $left

    set restored 0
    while {[sta::worst_slack -max] < $floor} {
        set back {}
        foreach inst [array names swapped] {
            if {[output_slack $inst] < $floor} {
                lappend back $inst
            }
        }
        # Load changes alone can push a path under the floor: then the
        # whole tranche goes back.
        if {![llength $back]} {
            foreach inst $tranche {
                if {[info exists swapped($inst)]} {
                    lappend back $inst
                }
            }
        }
        if {![llength $back]} {
            break
        }
        foreach inst $back {
            replace_cell [$inst getName] [[twin $inst SL] getName]
            unset swapped($inst)
        }
        incr restored [llength $back]
    }
    puts [format "vt recovery: tranche %4.0f ps, %5d swapped, %4d back to SLVT, worst setup %.1f ps" \
        $threshold [llength $tranche] $restored [sta::worst_slack -max]]
}

set wns_after [sta::worst_slack -max]
if {$wns_after < $floor} {
    error [format "vt recovery: worst setup %.1f ps under the floor %.1f ps" $wns_after $floor]
}
puts [format "vt recovery: %d of %d SLVT cells now LVT, worst setup %.1f to %.1f ps" \
    [array size swapped] $slvt_before $wns_before $wns_after]

write_db $::env(RESULTS_DIR)/5_4_vt.odb
puts "vt recovery: written"
