# ============================================================================
# eco_paths.tcl - gate enable and kernel read paths
# ============================================================================

# One session at one corner in func, on the routed layout and its extracted
# parasitics, as finish_timing.tcl times it. On a layout without the memory
# gates the enable paths end at the memory enable pins instead.

set report $::env(REPORT_FILE)
set corner $::env(REPORT_CORNER)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(REPORT_ODB)
read_spef $::env(REPORT_SPEF)

set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) penkridge_cfr.func.sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $report w]

proc rise_arrival {pin} {
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

proc worst_path {args} {
    with_output_to_variable text {
        report_checks -path_delay max -format end -digits 1 {*}$args
    }
    if {![regexp {(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)} \
            $text -> endpoint required arrival slack]} {
        error "eco paths: no path in '$text'"
    }
    return [list $endpoint $required $arrival $slack]
}

# ----------------------------------------------------------------------------
# Enable of each memory clock pin
# ----------------------------------------------------------------------------

set enables {clk ce_in rclk ren_in wclk wen_in}
puts $out [format "%-44s %-5s %-8s %9s %9s %8s %9s %9s" memory pin "enable" "clock ps" \
    "data ps" "req ps" "slack ps" "pin ps"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach {clock enable} $enables {
        set clock_iterm [$inst findITerm $clock]
        if {$clock_iterm eq "NULL"} {
            continue
        }
        set name [$inst getName]
        set endpoint [get_pins $name/$enable]
        set leaf [[[$clock_iterm getNet] getFirstOutput] getInst]

        # The leaf buffer drives the pin, and a gate ahead of it takes the
        # enable.
        set gate "NULL"
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [[$driver getInst] findITerm ENA] ne "NULL"} {
                set gate [$driver getInst]
            }
        }
        set clock_pin [get_pins $name/$clock]
        if {$gate ne "NULL"} {
            set endpoint [get_pins [$gate getName]/ENA]
            set clock_pin [get_pins [$gate getName]/CLK]
            set enable "gate ENA"
        }
        lassign [worst_path -to $endpoint] point required arrival slack
        puts $out [format "%-44s %-5s %-8s %9.1f %9.1f %8.1f %9.1f %9.1f" $name $clock $enable \
            [rise_arrival $clock_pin] $arrival $required $slack [rise_arrival [get_pins $name/$clock]]]
    }
}

# ----------------------------------------------------------------------------
# Kernel reads into the lanes
# ----------------------------------------------------------------------------

puts $out ""
foreach lane {0 1} {
    set macro [get_cells lane\\\[$lane\\\].u_lane.u_kernel_ram.u_macro]
    lassign [worst_path -from $macro] point required arrival slack
    puts $out [format "kernel read lane %d: %s slack %.1f ps, clock at the macro %.1f ps" \
        $lane $point $slack [rise_arrival [get_pins lane\\\[$lane\\\].u_lane.u_kernel_ram.u_macro/clk]]]
}
puts $out ""
foreach lane {0 1} {
    with_output_to_variable text {
        report_checks -path_delay max -from [get_cells lane\\\[$lane\\\].u_lane.u_kernel_ram.u_macro] \
            -format full_clock_expanded -digits 1
    }
    puts $out $text
}
close $out
puts "eco paths: written"
