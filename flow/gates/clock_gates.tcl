# ============================================================================
# clock_gates.tcl - gate classes, placement latencies and slack records
# ============================================================================

# Procedures only, sourced by the gating hooks and by gate_report.tcl. The
# flow sources its hooks inside a procedure, so every shared value is global.

proc gate_is_icg {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc gate_is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![gate_is_icg $inst] && [$inst findITerm CLK] ne "NULL"
                  && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}]
}

proc gate_is_input {iterm} {
    return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}

proc gate_clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[gate_is_icg $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Register clock pins, macro clock pins and clock buffers behind a gate's
# output, through buffers and inverters. A gate below it ends the walk there.
proc gate_bank {gate} {
    set registers {}
    set macros {}
    set buffers 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![gate_is_input $iterm]} {
                continue
            }
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                lappend macros $iterm
            } elseif {[gate_is_register $load]} {
                lappend registers $iterm
            } elseif {![gate_is_icg $load] && [$load findITerm Y] ne "NULL"} {
                incr buffers
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return [list $registers $macros $buffers]
}

# A memory gate clocks macros alone.
proc gate_is_memory {gate} {
    lassign [gate_bank $gate] registers macros
    return [expr {[llength $macros] > 0 && [llength $registers] == 0}]
}

# Placement latency of a gate's clock pin from GATE_LATENCY, pairs of
# LIMIT:PS in rising order of register count, "memory" for a memory gate
# and "rest" for any size
proc gate_latency {registers macros} {
    foreach pair $::env(GATE_LATENCY) {
        lassign [split $pair :] limit latency
        if {$limit eq "memory"} {
            if {$macros > 0 && $registers == 0} {
                return $latency
            }
        } elseif {$macros == 0 && ($limit eq "rest" || $registers <= $limit)} {
            return $latency
        }
    }
    error "clock gates: GATE_LATENCY has no class for $registers registers and $macros macros"
}

proc gate_centre {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Gates and clock buffers between a clock net and the root
proc gate_branch {net} {
    set gates {}
    set depth 0
    while {$net ne "NULL" && $depth < 48} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[gate_is_icg $inst]} {
            lappend gates $inst
            set net [[$inst findITerm CLK] getNet]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        incr depth
    }
    return [list $gates $depth]
}

# ----------------------------------------------------------------------------
# Placement latencies
# ----------------------------------------------------------------------------

# Each gate's clock pin takes its class's latency, and its output takes 0,
# so that every register and memory keeps the ideal clock and only the
# gating checks move. Writes GATE_TABLE: gate, registers, macros, latency.
# Where GATE_LATENCY_TABLE names a file of gate and latency lines (# for
# comments), a gate found there takes its own latency instead of its class's.
proc gate_latency_table {} {
    set latencies [dict create]
    if {![info exists ::env(GATE_LATENCY_TABLE)] || $::env(GATE_LATENCY_TABLE) eq ""} {
        return $latencies
    }
    set handle [open $::env(GATE_LATENCY_TABLE)]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "clock gates: unread line '$line' in $::env(GATE_LATENCY_TABLE)"
        }
        dict set latencies [lindex $line 0] [lindex $line 1]
    }
    close $handle
    return $latencies
}

proc gate_set_latencies {table} {
    set handle [open $table w]
    puts $handle "gate\tregisters\tmacros\tlatency_ps"
    set count 0
    set own [gate_latency_table]
    set found 0
    foreach gate [gate_clock_gates] {
        lassign [gate_bank $gate] registers macros
        set name [string map {\\ {}} [$gate getName]]
        if {[dict exists $own $name]} {
            set latency [dict get $own $name]
            incr found
        } else {
            set latency [gate_latency [llength $registers] [llength $macros]]
        }
        set_clock_latency $latency [get_pins [$gate getName]/CLK]
        set_clock_latency 0 [get_pins [$gate getName]/GCLK]
        puts $handle "[$gate getName]\t[llength $registers]\t[llength $macros]\t$latency"
        incr count
    }
    close $handle
    if {!$count} {
        error "clock gates: the design has no clock gate"
    }
    if {[dict size $own] && $found != [dict size $own]} {
        error "clock gates: [expr {[dict size $own] - $found}] gates of $::env(GATE_LATENCY_TABLE) are not in the design"
    }
    puts "clock gates: $count clock pins given their placement latency ($found from the gate table), table $table"
}

proc gate_unset_latencies {} {
    foreach gate [gate_clock_gates] {
        unset_clock_latency [get_pins [list [$gate getName]/CLK [$gate getName]/GCLK]]
    }
}

# ----------------------------------------------------------------------------
# Gate places
# ----------------------------------------------------------------------------

# Distance of each register gate from the centre of the registers behind it
# (um, Manhattan), written to a report, and the worst returned. The tree
# builder puts each gate at the root of its bank's subtree, beside the
# bank; memory gates stand by their pins (cts_macro_leaves.tcl).
proc gate_distances {report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set handle [open $report w]
    puts $handle [format "%-56s %9s %9s" gate registers "from um"]
    set count 0
    set worst 0.0
    foreach gate [gate_clock_gates] {
        lassign [gate_bank $gate] registers macros
        if {![llength $registers]} {
            continue
        }
        lassign [gate_centre $registers] x y
        lassign [[$gate findITerm CLK] getAvgXY] ok gate_x gate_y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
        set worst [expr {max($worst, $distance)}]
        incr count
        puts $handle [format "%-56s %9d %9.1f" [$gate getName] [llength $registers] $distance]
    }
    close $handle
    return [list $count $worst]
}

# ----------------------------------------------------------------------------
# Slack records
# ----------------------------------------------------------------------------

# Registers of the pick loop, from GATE_PICK_LOOP unit names, where [*]
# stands for a generate index
proc gate_pick_cells {} {
    set patterns {}
    foreach unit $::env(GATE_PICK_LOOP) {
        lappend patterns "[string map [list {[*]} {\[*\]}] $unit].*"
    }
    set cells {}
    foreach pattern $patterns {
        foreach cell [get_cells -quiet $pattern] {
            if {[gate_is_register [sta::sta_to_db_inst $cell]]} {
                lappend cells $cell
            }
        }
    }
    return $cells
}

proc gate_json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc gate_json_paths {paths} {
    set items {}
    foreach path $paths {
        lappend items [format {{"slack_ps": %.2f, "from": %s, "to": %s}} [get_property $path slack] \
            [gate_json_string [get_full_name [get_property $path startpoint]]] \
            [gate_json_string [get_full_name [get_property $path endpoint]]]]
    }
    return "\[[join $items {, }]\]"
}

proc gate_worst {paths} {
    if {![llength $paths]} {
        return null
    }
    return [format %.2f [get_property [lindex $paths 0] slack]]
}

# Lead of a gate's clock pin over the clock pin of the register that launches
# its enable (launch minus gate, late arrivals at the path's corner); null
# for an enable from a port
proc gate_clock_lead {path} {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        return null
    }
    set launch [get_pins -quiet "[get_full_name [get_property $start instance]]/CLK"]
    set gate [get_pins "[get_full_name [get_property [get_property $path endpoint] instance]]/CLK"]
    if {$launch eq ""} {
        return null
    }
    return [format %.2f [expr {[get_property $launch arrival_max_rise] - [get_property $gate arrival_max_rise]}]]
}

# Memory clock pins whose branch passes a gate that also clocks registers
proc gate_memory_branches {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![gate_is_input $iterm] || [$iterm getNet] eq "NULL"
                || ![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} {
                continue
            }
            foreach gate [lindex [gate_branch [$iterm getNet]] 0] {
                if {![gate_is_memory $gate]} {
                    lappend faults "[$inst getName]/[[$iterm getMTerm] getName] under [$gate getName]"
                }
            }
        }
    }
    return $faults
}

# Writes the stage's record as JSON: setup at the slow corner, hold at the
# fast one, the gating checks (every gate's ENA pin) and the pick loop's
# register to register paths, each with its worst five
proc gate_record {stage file {branches 0}} {
    set scene [lindex $::env(CORNERS) 0]
    set enables {}
    foreach gate [gate_clock_gates] {
        lappend enables [get_pins [$gate getName]/ENA]
    }
    set gating [find_timing_paths -path_delay max -scenes $scene -to $enables \
        -group_path_count [llength $enables] -endpoint_path_count 1 -sort_by_slack]
    set each {}
    set leads {}
    foreach path $gating {
        set endpoint [get_property $path endpoint]
        lappend each "[gate_json_string [get_full_name $endpoint]]: [format %.2f [get_property $path slack]]"
        lappend leads "[gate_json_string [get_full_name $endpoint]]: [gate_clock_lead $path]"
    }
    set pick [gate_pick_cells]
    set loop [find_timing_paths -path_delay max -scenes $scene -from $pick -to $pick \
        -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set setup [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -sort_by_slack]
    set hold  [find_timing_paths -path_delay min -scenes [lindex $::env(CORNERS) end] \
        -group_path_count 1 -sort_by_slack]
    with_output_to_variable text {
        report_tns -digits 2
    }
    if {![regexp {tns max (-?[0-9.]+)} $text -> tns]} {
        error "clock gates: no TNS in '$text'"
    }

    set memory 0
    set copies 0
    foreach gate [gate_clock_gates] {
        incr memory [gate_is_memory $gate]
        if {[regexp {_split[0-9]+$} [$gate getName]]} {
            incr copies
        }
    }
    lassign [gate_distances [file rootname $file].places.txt] register_gates distance
    set lines [list \
        "\"stage\": [gate_json_string $stage]" \
        "\"corner\": [gate_json_string $scene]" \
        "\"gates\": [llength [gate_clock_gates]]" \
        "\"memory_gates\": $memory" \
        "\"split_copies\": $copies" \
        "\"register_gates\": $register_gates" \
        "\"gate_distance_worst_um\": [format %.1f $distance]" \
        "\"enables\": [llength $enables]" \
        "\"pick_registers\": [llength $pick]" \
        "\"setup_wns_ps\": [gate_worst $setup]" \
        "\"setup_tns_ps\": $tns" \
        "\"hold_wns_ps\": [gate_worst $hold]" \
        "\"gating_worst_ps\": [gate_worst $gating]" \
        "\"gating_paths\": [gate_json_paths [lrange $gating 0 4]]" \
        "\"gating_each_ps\": \{[join $each {, }]\}" \
        "\"gating_lead_ps\": \{[join $leads {, }]\}" \
        "\"pick_loop_worst_ps\": [gate_worst $loop]" \
        "\"pick_loop_paths\": [gate_json_paths $loop]"]
    if {$branches} {
        set faults [gate_memory_branches]
        lappend lines "\"memory_branch_faults\": \[[join [lmap fault $faults {gate_json_string $fault}] {, }]\]"
    }
    set handle [open $file w]
    puts $handle "\{\n  [join $lines ",\n  "]\n\}"
    close $handle
    puts [format "clock gates: %s, gating checks worst %s ps, pick loop worst %s ps, setup %s ps, hold %s ps,\
 register gates up to %.1f um from their banks, record %s" \
        $stage [gate_worst $gating] [gate_worst $loop] [gate_worst $setup] [gate_worst $hold] $distance $file]
}
