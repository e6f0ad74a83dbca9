# ============================================================================
# rf_placement.tcl - candidate file read paths weighted for placement
# ============================================================================

# Each lane reads its entries of the candidate file through a multiplexer
# into its operand registers, and the plan keeps every such pair within
# 60 um. Left to itself the placer puts the file up to 70 um away, so the
# nets from the file's registers through combinational cells to the lane
# registers get a higher weight.
source [file join [file dirname [info script]] floorplan.tcl]

set block [fp_block]
set ::rf_lanes {}
foreach inst [fp_instances_of fakeram7_256x32] {
    lappend ::rf_lanes "[fp_prefix_to [string map {\\ {}} [$inst getName]] lane]."
}

proc rf_is_register {inst} {
    if {[[$inst getMaster] isBlock]} {
        return 0
    }
    return [expr {[$inst findITerm CLK] ne "NULL" &&
                  ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}]
}

# True when the net reaches the D pin of a lane register through at most
# ten combinational cells. Each net is looked at once.
array set ::rf_reaches {}
proc rf_reaches_lane {net depth} {
    set key [$net getName]
    if {[info exists ::rf_reaches($key)]} {
        return $::rf_reaches($key)
    }
    set ::rf_reaches($key) 0
    if {$depth > 10} {
        return 0
    }
    set reaches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[rf_is_register $inst]} {
            set name [string map {\\ {}} [$inst getName]]
            foreach prefix $::rf_lanes {
                if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix $name] == 0} {
                    set reaches 1
                }
            }
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                && [rf_reaches_lane [$output getNet] [expr {$depth + 1}]]} {
                set reaches 1
            }
        }
    }
    set ::rf_reaches($key) $reaches
    return $reaches
}

foreach inst [$block getInsts] {
    if {[string match u_candidate_rf.* [string map {\\ {}} [$inst getName]]] && [rf_is_register $inst]} {
        set net [[$inst findITerm QN] getNet]
        if {$net ne "NULL"} {
            rf_reaches_lane $net 0
        }
    }
}

set weighted 0
foreach {key reaches} [array get ::rf_reaches] {
    set net [$block findNet $key]
    if {$reaches && $net ne "NULL"} {
        $net setWeight $::env(RF_NET_WEIGHT)
        incr weighted
    }
}
puts "candidate file read paths: $weighted nets of weight $::env(RF_NET_WEIGHT) towards [join $::rf_lanes {, }]"
