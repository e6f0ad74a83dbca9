# ============================================================================
# eco_gates.tcl - memory clock gates placed on the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each gate goes ahead of the memory pin's leaf buffer of run 106, so that
# the routed net from the leaf into the pin stays as it is. The gate takes
# its clock from the leaf's own tree net or from one up to two levels
# higher, and the size, that keep the pin ahead of its register peers: at
# most as late against 1.0 as its inputs' hold slack allows above
# hold_reserve, and at most eco_lead earlier.
set gate_masters {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set eco_levels   3
set eco_lead     60.0
set hold_reserve 15.0
set filler_reach 4.0

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# Pin, the enable pin that its gate follows, and the gate and net names of
# the patched wrappers
set pin_roles {
    clk  {ce_in  u_gate       gated_clk}
    rclk {ren_in u_read_gate  read_clk}
    wclk {wen_in u_write_gate write_clk}
}

proc rise_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "eco gates: no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Least hold slack at the fast corner into the inputs that a memory clock
# pin samples (raddr_in to rclk, wdata_in to wclk, all to clk)
proc input_hold {inst clock} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name eq $clock || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$clock ne "clk" && [string index $name 0] ne [string index $clock 0]} {
            continue
        }
        lappend inputs [get_pins [$inst getName]/$name]
    }
    with_output_to_variable text {
        report_checks -path_delay min -scenes fast -to $inputs -format end -digits 3
    }
    if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "eco gates: no hold slack into the inputs of [$inst getName]/$clock"
    }
    return $slack
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

estimate_parasitics -placement

set pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![dict exists $pin_roles $pin_name] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [dict get $pin_roles $pin_name] enable_name gate_name net_name
        set enable_net [[$inst findITerm $enable_name] getNet]
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match macro_clock_leaf* [$leaf getName]]} {
            error "eco gates: [$inst getName]/$pin_name is driven by [$leaf getName], not a leaf buffer"
        }
        set prefix [string range [$inst getName] 0 end-[string length u_macro]]
        set sta_pin [get_pins [$inst getName]/$pin_name]
        lappend pins [dict create inst $inst iterm $iterm pin $pin_name leaf $leaf \
            enable $enable_net gate_name ${prefix}$gate_name.u_icg net_name ${prefix}$net_name \
            slow [rise_arrival $sta_pin slow] fast [rise_arrival $sta_pin fast] \
            hold [input_hold $inst $pin_name]]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[llength $pins] != 13} {
    error "eco gates: [llength $pins] memory clock pins found, 13 expected"
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Each gate's test enable joins the scan enable net of the nearest clock
# gate or scan flop.
set scan_enable_pins {}
foreach inst [$block getInsts] {
    set se [$inst findITerm SE]
    if {$se ne "NULL" && [$se getNet] ne "NULL"} {
        lappend scan_enable_pins $se
    }
}

proc nearest_scan_enable {x y} {
    set best ""
    foreach se $::scan_enable_pins {
        lassign [$se getAvgXY] ok sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [$se getNet]
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# Fillers around each leaf buffer are taken out, so that its gate can be
# legalized beside it. The gaps are filled again after routing.
set removed_fillers 0
set changed_nets {}
set gates {}
foreach entry $pins {
    dict with entry {
        set box [$leaf getBBox]
        set reach [expr {int($filler_reach * $dbu)}]
        set height [expr {[$box yMax] - [$box yMin]}]
        foreach other [$block getInsts] {
            if {![[$other getMaster] isFiller]} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach
                && [$other_box yMax] > [$box yMin] - $height && [$other_box yMin] < [$box yMax] + $height} {
                odb::dbInst_destroy $other
                incr removed_fillers
            }
        }

        # The gate goes ahead of the leaf buffer, whose net into the memory
        # pin stays as it was routed.
        set leaf_input [buffer_input $leaf]
        set tree_net [$leaf_input getNet]
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $gate_masters 0]] $gate_name]
        set gated_net [odb::dbNet_create $block $net_name]
        $gated_net setSigType CLOCK
        $gate setOrient [$leaf getOrient]
        $gate setLocation [$box xMin] [$box yMin]
        $gate setPlacementStatus PLACED

        $leaf_input disconnect
        $leaf_input connect $gated_net
        [$gate findITerm GCLK] connect $gated_net
        [$gate findITerm CLK] connect $tree_net
        [$gate findITerm ENA] connect $enable
        lassign [$iterm getAvgXY] ok x y
        set scan_net [nearest_scan_enable $x $y]
        [$gate findITerm SE] connect $scan_net

        # Tree nets from the leaf's own input upwards
        set levels [list $tree_net]
        while {[llength $levels] < $eco_levels} {
            set driver [[lindex $levels end] getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set input [buffer_input [$driver getInst]]
            if {$input eq "NULL" || ![string match clk* [[$input getNet] getName]]} {
                break
            }
            lappend levels [$input getNet]
        }

        puts "eco gates: [$leaf getName] levels [lmap net $levels {$net getName}]"
        lappend changed_nets $gated_net $enable $scan_net $tree_net
        lappend gates [dict merge $entry [dict create gate $gate levels $levels]]
    }
}
global_connect
puts "eco gates: [llength $gates] gates inserted, $removed_fillers fillers taken out"

# ----------------------------------------------------------------------------
# Leaf level and gate size
# ----------------------------------------------------------------------------

# One pin at a time, the others held at their choice so far. Each ps of
# setup that a choice costs the block counts three times a ps of lateness
# beyond the pin's budget.
proc worst_slacks {} {
    estimate_parasitics -placement
    set slacks {}
    foreach kind {max min} {
        with_output_to_variable text {
            report_worst_slack -$kind -digits 3
        }
        if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
            error "eco gates: no worst $kind slack in '$text'"
        }
        lappend slacks $slack
    }
    return $slacks
}

proc pin_lateness {entry} {
    dict with entry {
        set sta_pin [get_pins [$inst getName]/$pin]
        return [expr {max([rise_arrival $sta_pin slow] - $slow, [rise_arrival $sta_pin fast] - $fast)}]
    }
}

foreach entry $gates {
    replace_cell [[dict get $entry gate] getName] [lindex $gate_masters end]
}
array set best {}
foreach entry $gates {
    dict with entry {
        lassign [worst_slacks] setup_now hold_now
        set budget [expr {max(0.0, $hold - $hold_reserve)}]
        set best($gate) {}
        for {set level 0} {$level < [llength $levels]} {incr level} {
            [$gate findITerm CLK] connect [lindex $levels $level]
            foreach master $gate_masters {
                replace_cell [$gate getName] $master
                lassign [worst_slacks] setup
                set late [pin_lateness $entry]
                set cost [expr {max(0.0, $late - $budget) + max(0.0, -$eco_lead - $late)
                                + 3.0 * max(0.0, $setup_now - $setup)}]
                puts [format "eco gates: try %s level %d %s late %+.1f budget %.1f setup %.1f cost %.1f" \
                    [$gate getName] $level $master $late $budget $setup $cost]
                if {$best($gate) eq "" || $cost < [lindex $best($gate) 2] - 0.5} {
                    set best($gate) [list $level $master $cost]
                }
            }
        }
        lassign $best($gate) level master
        [$gate findITerm CLK] connect [lindex $levels $level]
        replace_cell [$gate getName] $master
        lappend changed_nets [lindex $levels $level]
        puts [format "eco gates: %s level %d %s late %+.1f ps" [$gate getName] $level $master \
            [pin_lateness $entry]]
    }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Legalization with the 1.0 cells locked
# ----------------------------------------------------------------------------

set new_insts {}
foreach entry $gates {
    lappend new_insts [dict get $entry gate]
}
set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

estimate_parasitics -placement
puts [format "%-44s %-5s %-18s %5s %8s %8s %8s %8s %7s" memory pin gate level \
    "slow ps" "change" "fast ps" "change" "move um"]
foreach entry $gates {
    dict with entry {
        lassign $best($gate) level master
        set sta_pin [get_pins [$inst getName]/$pin]
        set now_slow [rise_arrival $sta_pin slow]
        set now_fast [rise_arrival $sta_pin fast]
        set move [expr {double(abs([[$gate getBBox] xMin] - [[$leaf getBBox] xMin])
                        + abs([[$gate getBBox] yMin] - [[$leaf getBBox] yMin])) / $dbu}]
        puts [format "%-44s %-5s %-18s %5d %8.1f %+8.1f %8.1f %+8.1f %7.2f" [$inst getName] $pin \
            $master $level $now_slow [expr {$now_slow - $slow}] $now_fast [expr {$now_fast - $fast}] $move]
    }
}

set changed [open $::env(RESULTS_DIR)/eco_1_gates.nets w]
foreach net [lsort -unique $changed_nets] {
    puts $changed [$net getName]
}
close $changed

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/eco_1_gates.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco_1_gates.sdc
puts "eco gates: written"
