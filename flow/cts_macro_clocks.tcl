# ============================================================================
# cts_macro_clocks.tcl - clock wire values, macro clock pins held out
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, a lower layer's value.
# The tree is routed from MIN_CLK_ROUTING_LAYER up, so it is estimated there.
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the memories on a tree of their own and clock
# them well ahead of the registers. Their clock pins leave the clock net
# here, and post_cts.tcl hangs each one on the register tree. Where the RTL
# puts a clock gate in front of a memory's clock pin (release 1.1 and its
# grades), the gate's clock input leaves the net instead, and the pin stays
# behind its gate.
proc gate_ahead_of {net} {
    if {$net eq "NULL"} {
        return "NULL"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return "NULL"
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [$gate findITerm CLK] eq "NULL"} {
        return "NULL"
    }
    return $gate
}

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set gate  [gate_ahead_of [$iterm getNet]]
        if {$gate ne "NULL"} {
            set gate_clock [$gate findITerm CLK]
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$gate_clock getNet] getName] [$gate getName]]
            $gate_clock disconnect
        } else {
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$iterm getNet] getName] ""]
            $iterm disconnect
        }
    }
}

set gated 0
foreach entry $::macro_clock_pins {
    if {[lindex $entry 3] ne ""} {
        incr gated
    }
}
puts "macro clocks: [llength $::macro_clock_pins] pins taken off the clock net, $gated of them by their clock gates"
if {![llength $::macro_clock_pins]} {
    error "macro clocks: no macro clock pin found"
}
