# ============================================================================
# path_classes.tcl - setup endpoints and cells of a layout, for grouping by unit
# ============================================================================

# Writes, into PATHS_DIR, for the slow corner in func:
#   worst.json     the worst PATHS_COUNT setup paths, one per endpoint
#   endpoints.txt  every constrained setup endpoint with its slack
#   kernel_read_N.json, memory_pins.json, inputs.json, outputs.json
#                  the worst five paths from each kernel memory, into the
#                  memories, from the inputs and to the outputs
#   cells.tsv      every instance with its master and unit
# A cell whose name lost its hierarchy in flat synthesis takes the unit of
# the nearest register, memory or output port that it drives, found by a
# search back from all of them at once; cells that reach none are "none".
# scripts/path_classes.py groups and counts them. Clocks are ideal before the
# tree and propagated after it (PATHS_PROPAGATED = 1), wires estimated from
# placement, or PATHS_SPEF read for each corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
if {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PATHS_PROPAGATED)] && $::env(PATHS_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(PATHS_SPEF)
    }
} else {
    estimate_parasitics -placement
}

set out   $::env(PATHS_DIR)
set count $::env(PATHS_COUNT)
file mkdir $out

report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 \
    -format json -digits 2 > $out/worst.json
report_checks -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 2 > $out/endpoints.txt

# Classes that their start or end defines, over all endpoints
set memories [get_cells -hierarchical *u_macro]
set lane 0
foreach kernel [get_cells lane*.u_lane.u_kernel_ram.u_macro] {
    report_checks -path_delay max -scenes slow -from $kernel -group_path_count 5 \
        -endpoint_path_count 1 -format json -digits 2 > $out/kernel_read_$lane.json
    incr lane
}
report_checks -path_delay max -scenes slow -to [get_pins -of_objects $memories -filter "direction==input"] \
    -group_path_count 5 -endpoint_path_count 1 -format json -digits 2 > $out/memory_pins.json
report_checks -path_delay max -scenes slow -from [all_inputs -no_clocks] -group_path_count 5 \
    -endpoint_path_count 1 -format json -digits 2 > $out/inputs.json
report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 5 \
    -endpoint_path_count 1 -format json -digits 2 > $out/outputs.json

# ----------------------------------------------------------------------------
# Units of the cells
# ----------------------------------------------------------------------------

proc unit_of_name {name} {
    if {[regexp {^_[0-9]+_$} $name] || ![string match *.* $name]} {
        return ""
    }
    set first [lindex [split $name .] 0]
    regsub {\[[0-9]+\]$} $first {} first
    return $first
}

set block [ord::get_db_block]
array set unit {}
set frontier {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set own  [unit_of_name $name]
    set master [$inst getMaster]
    set sequential [expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL"}]
    if {$own ne "" && $sequential} {
        set unit($inst) $own
        lappend frontier $inst
    } elseif {$own ne "" && ![regexp {^(macro_clock_leaf|clkbuf|clkload|hold|rebuffer|split|place|wire|max_cap|max_length|input|output)} $name]} {
        set unit($inst) $own
        lappend frontier $inst
    }
}
# Output ports: the cells that drive them belong to "ports"
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![info exists unit([$driver getInst])]} {
        set unit([$driver getInst]) ports
        lappend frontier [$driver getInst]
    }
}

# Breadth first, back through the inputs of each claimed cell
while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
        set owner $unit($inst)
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [lsearch -exact {CLK clk rclk wclk} [[$iterm getMTerm] getName]] >= 0} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[info exists unit($source)]} {
                continue
            }
            set unit($source) $owner
            lappend next $source
        }
    }
    set frontier $next
}

set handle [open $out/cells.tsv w]
puts $handle "instance\tmaster\tunit"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set owner [expr {[info exists unit($inst)] ? $unit($inst) : "none"}]
    puts $handle "$name\t[[$inst getMaster] getName]\t$owner"
}
close $handle
puts "path classes: written $out"
