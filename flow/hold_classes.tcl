# ============================================================================
# hold_classes.tcl - hold buffers by path class, worst hold paths
# ============================================================================

# Each tree of hold buffers is followed back to the cell or port that drives
# it and forward to the pins that it feeds, and counted to the class of that
# path. Where logic stands between, the worst hold path through the first
# buffer decides. A missing input, a database without hold buffers, a buffer
# of no class or a path report that cannot be read stops the session, so
# that no count of zero is printed for them.
#
# The register to register buffers are counted as well by the pair of
# launching and capturing unit and by the clock arrival difference (capture
# minus launch, at the registers' clock pins) of the path that decides
# their tree.

set mode    $::env(HOLD_MODE)
set corner  $::env(HOLD_CORNER)
set report  $::env(HOLD_REPORT)
set odb     $::env(HOLD_ODB)
set spef    [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]

# The repair names its hold buffers hold<N>.
set ::hold_name {^hold[0-9]+$}

foreach file [concat $odb $spef] {
    if {![file exists $file]} {
        error "hold classes: no $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries, layout, parasitics and constraints
# ----------------------------------------------------------------------------

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}

read_db $odb
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
source [file join $::env(CONSTRAINTS_DIR) penkridge_cfr.$mode.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Cell and pin kinds
# ----------------------------------------------------------------------------

proc is_hold_buffer {inst} {
    return [regexp $::hold_name [$inst getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL"
                  && ([$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL")}]
}

# Plain buffers of the repairs, which a walk passes through like hold buffers
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^(BUF|HB)} $master] && ![string match clkbuf* [$inst getName]]}]
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}
            && [[$iterm getMTerm] getIoType] eq $direction} {
            return $iterm
        }
    }
    return "NULL"
}

# A generate block's name goes with the instance in it, as in lane[0].u_lane.
proc unit_of {inst} {
    set parts [split [string map {\\ {}} [$inst getName]] .]
    if {[llength $parts] > 2 && [regexp {^[A-Za-z_][A-Za-z_0-9]*\[[0-9]+\]$} [lindex $parts 0]]} {
        return [join [lrange $parts 0 1] .]
    }
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
}

# Kind of a driving or driven pin: port, memory, scan (an SI pin), register
# or logic
proc pin_kind {iterm} {
    if {$iterm eq "port"} {
        return port
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return memory
    }
    if {[is_register $inst]} {
        return [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "register"}]
    }
    return logic
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

# The driver of a net, through plain buffers: an output pin, or "port". A
# chain of inverters that ends at an input port, as in the scan_en tree, is
# passed as well.
proc source_of {net} {
    set first ""
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "hold classes: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst] && ![is_hold_buffer $inst]} {
            if {![string match INV* [[$inst getMaster] getName]]} {
                return [expr {$first eq "" ? $driver : $first}]
            }
            if {$first eq ""} {
                set first $driver
            }
        }
        set net [[signal_pin $inst INPUT] getNet]
    }
    if {$first ne ""} {
        return $first
    }
    error "hold classes: more than 16 buffers ahead of net [$net getName]"
}

# Hold buffers and end pins behind a net, through hold and plain buffers
proc tree_of {net buffers_name loads_name} {
    upvar $buffers_name buffers $loads_name loads
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads port
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold_buffer $inst] || [is_buffer $inst]} {
            if {[is_hold_buffer $inst]} {
                lappend buffers $inst
            }
            set output [signal_pin $inst OUTPUT]
            if {[$output getNet] ne "NULL"} {
                tree_of [$output getNet] buffers loads
            }
        } else {
            lappend loads $iterm
        }
    }
}

# Clock arrivals as the path report gives them: the launch first, then the
# capture, each up to the register's clock pin.
proc clock_arrivals {path} {
    with_output_to_variable text {
        sta::report_path_end $path
    }
    set arrivals [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock network delay} $text]
    set arrivals [lmap {line value} $arrivals {set value}]
    set crpr ""
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr
    return [list $arrivals $crpr]
}

proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Kind of a timing path's start or end pin
proc sta_kind {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [pin_kind [sta::sta_to_db_pin $pin]]
}

proc sta_unit {pin} {
    return [unit_of [[sta::sta_to_db_pin $pin] getInst]]
}

# Class of a path from its source kinds and units to its load kinds and units
proc path_class {source_kind source_unit load_kinds load_units} {
    if {$source_kind eq "port" || "port" in $load_kinds} {
        return ports
    }
    if {"memory" in $load_kinds} {
        return "memory inputs"
    }
    if {$source_kind eq "memory"} {
        return "memory outputs"
    }
    if {$source_kind ne "register" || "logic" in $load_kinds} {
        return ""
    }
    if {[lsort -unique $load_kinds] eq "scan"} {
        return "scan stitch"
    }
    if {[lsort -unique [concat $source_unit $load_units]] eq [list $source_unit]} {
        return "register to register, one unit"
    }
    return "register to register, across units"
}

set block   [ord::get_db_block]
set classes {ports "memory inputs" "memory outputs" "scan stitch"
             "register to register, one unit" "register to register, across units"}
foreach class $classes {
    set count($class) 0
    set trees($class) 0
    set area($class)  0.0
    set power($class) 0.0
    set by_sta($class) 0
}

# Register to register classes, arrival difference bins (ps, lower bounds)
set ::pair_classes {"register to register, one unit" "register to register, across units"}
set ::bin_floors   {0 10 20 30 40}
set ::bin_names    {"below 0" "0-10" "10-20" "20-30" "30-40" "40 and over"}
foreach class $::pair_classes {
    foreach bin $::bin_names {
        set bin_buffers($class,$bin) 0
        set bin_trees($class,$bin)   0
    }
}

proc bin_of {difference} {
    set bin [lindex $::bin_names 0]
    foreach floor $::bin_floors name [lrange $::bin_names 1 end] {
        if {$difference >= $floor} {
            set bin $name
        }
    }
    return $bin
}

# A tree starts at a hold buffer with no other one ahead of it, plain
# buffers passed.
proc hold_buffer_ahead {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[is_hold_buffer $inst]} {
            return 1
        }
        if {![is_buffer $inst]} {
            return 0
        }
        set net [[signal_pin $inst INPUT] getNet]
    }
    return 0
}

set roots {}
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    set input [signal_pin $inst INPUT]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        error "hold classes: hold buffer [$inst getName] has no input net"
    }
    if {![hold_buffer_ahead [$input getNet]]} {
        lappend roots $inst
    }
}
set total [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] $::hold_name]]
if {$total == 0} {
    error "hold classes: no hold buffers (names matching $::hold_name) in $odb"
}

set dbu        [$block getDbUnitsPerMicron]
set unclassed  {}
set counted    0
foreach root $roots {
    set buffers [list $root]
    set loads   {}
    tree_of [[signal_pin $root OUTPUT] getNet] buffers loads
    set source  [source_of [[signal_pin $root INPUT] getNet]]

    set source_kind [pin_kind $source]
    set source_unit [expr {$source eq "port" ? "" : [unit_of [$source getInst]]}]
    set load_kinds  [lmap load $loads {pin_kind $load}]
    set load_units  [lmap load $loads {expr {$load eq "port" ? "" : [unit_of [$load getInst]]}}]
    set class [path_class $source_kind $source_unit $load_kinds $load_units]

    # Logic between the register and the buffers, or behind them: the
    # worst hold path through the first buffer decides.
    set from_sta 0
    set path ""
    if {$class eq ""} {
        set path [lindex [find_timing_paths -path_delay min -group_path_count 1 \
            -through [sta_pin [signal_pin $root INPUT]]] 0]
        if {$path ne ""} {
            set start [$path startpoint]
            set end   [$path endpoint]
            set start_kind [sta_kind $start]
            set end_kind   [sta_kind $end]
            set class [path_class $start_kind \
                [expr {$start_kind eq "port" ? "" : [sta_unit $start]}] \
                [list $end_kind] [list [expr {$end_kind eq "port" ? "" : [sta_unit $end]}]]]
            set from_sta 1
        }
    }
    if {$class eq ""} {
        lappend unclassed [$root getName]
        continue
    }

    set buffers [lsort -unique $buffers]

    # Register to register: units and clock arrivals of the deciding path,
    # or of the worst hold path through the first buffer where the tree
    # alone gave the class
    if {$class in $::pair_classes} {
        if {$path eq ""} {
            set path [lindex [find_timing_paths -path_delay min -group_path_count 1 \
                -through [sta_pin [signal_pin $root INPUT]]] 0]
        }
        if {$path eq "" || [sta_kind [$path startpoint]] ne "register"
            || [sta_kind [$path endpoint]] ne "register"} {
            error "hold classes: no register to register path through [$root getName]"
        }
        set launch_unit  [sta_unit [$path startpoint]]
        set capture_unit [sta_unit [$path endpoint]]
        if {($launch_unit eq $capture_unit) != ($class eq "register to register, one unit")} {
            error "hold classes: path through [$root getName] runs $launch_unit -> $capture_unit, class $class"
        }
        set arrivals [lindex [clock_arrivals $path] 0]
        if {[llength $arrivals] != 2} {
            error "hold classes: no clock arrivals read for the path through [$root getName]"
        }
        set difference [expr {[lindex $arrivals 1] - [lindex $arrivals 0]}]
        set pair "$launch_unit -> $capture_unit"
        if {![info exists pair_buffers($pair)]} {
            set pair_buffers($pair)    0
            set pair_trees($pair)      0
            set pair_difference($pair) 0.0
        }
        incr pair_buffers($pair) [llength $buffers]
        incr pair_trees($pair)
        set pair_difference($pair) [expr {$pair_difference($pair) + [llength $buffers] * $difference}]
        set bin [bin_of $difference]
        incr bin_buffers($class,$bin) [llength $buffers]
        incr bin_trees($class,$bin)
    }

    incr count($class) [llength $buffers]
    incr trees($class)
    incr by_sta($class) $from_sta
    incr counted [llength $buffers]
    foreach buffer $buffers {
        set master [$buffer getMaster]
        set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set figures [sta::instance_power [get_cells [$buffer getName]]]
        if {[llength $figures] != 4} {
            error "hold classes: no power figures for [$buffer getName]"
        }
        set power($class) [expr {$power($class) + [lindex $figures 3]}]
        incr masters([$master getName])
    }
}

if {[llength $unclassed]} {
    error "hold classes: [llength $unclassed] buffer trees of no class, such as [lrange $unclassed 0 4]"
}
if {$counted != $total} {
    error "hold classes: $counted of $total hold buffers lie in a tree, the rest in a loop"
}
foreach class $::pair_classes {
    set binned 0
    foreach bin $::bin_names {
        incr binned $bin_buffers($class,$bin)
    }
    if {$binned != $count($class)} {
        error "hold classes: $binned of $count($class) buffers of $class in an arrival bin"
    }
}

# ----------------------------------------------------------------------------
# Worst hold paths
# ----------------------------------------------------------------------------

proc hold_buffers_on {path} {
    set found 0
    foreach point [$path points] {
        set iterm [sta::sta_to_db_pin [$point pin]]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
            incr found
        }
    }
    return $found
}

set worst [find_timing_paths -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst] < 10} {
    error "hold classes: [llength $worst] hold paths found, 10 wanted"
}

set worst_lines {}
foreach path $worst {
    set start [$path startpoint]
    set end   [$path endpoint]
    set start_kind [sta_kind $start]
    set end_kind   [sta_kind $end]
    lassign [clock_arrivals $path] arrivals crpr
    set launch  [expr {$start_kind eq "port" ? "port" : [lindex $arrivals 0]}]
    set capture [expr {$end_kind eq "port" ? "port" : [lindex $arrivals end]}]
    if {$launch eq "" || $capture eq "" || $crpr eq ""
        || ($start_kind ne "port" && $end_kind ne "port" && [llength $arrivals] != 2)} {
        error "hold classes: no clock arrivals read for the path to [get_full_name $end]"
    }
    set class [path_class $start_kind [expr {$start_kind eq "port" ? "" : [sta_unit $start]}] \
        [list $end_kind] [list [expr {$end_kind eq "port" ? "" : [sta_unit $end]}]]]
    foreach name {launch capture} {
        if {[set $name] ne "port"} {
            set $name [format %.1f [set $name]]
        }
    }
    lappend worst_lines [format "%7.1f %8s %8s %6.1f %4d  %-34s %s -> %s" \
        [expr {[$path slack] * 1e12}] $launch $capture $crpr [hold_buffers_on $path] $class \
        [get_full_name $start] [get_full_name $end]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set all_area  0.0
set all_power 0.0
foreach class $classes {
    set all_area  [expr {$all_area + $area($class)}]
    set all_power [expr {$all_power + $power($class)}]
}

set out [open $report w]
puts $out [format "mode %s corner %s hold buffers %d area %.1f power %.3f mW worst %.1f" \
    $mode $corner $total $all_area [expr {$all_power * 1e3}] [expr {[[lindex $worst 0] slack] * 1e12}]]
puts $out "database: $odb"
puts $out "parasitics: $parasitics"
puts $out ""
puts $out [format "%-36s %8s %6s %10s %10s %8s" class buffers trees "area um2" "power uW" "by path"]
foreach class $classes {
    puts $out [format "%-36s %8d %6d %10.2f %10.2f %8d" $class $count($class) $trees($class) \
        $area($class) [expr {$power($class) * 1e6}] $by_sta($class)]
}
puts $out [format "%-36s %8d %6d %10.2f %10.2f" total $total [llength $roots] $all_area [expr {$all_power * 1e6}]]
puts $out ""
# Register to register buffers by unit pair, largest first, then by
# arrival difference
puts $out "register to register buffers by launch and capture unit, mean clock arrival difference in ps:"
puts $out [format "  %-36s %8s %6s %10s" "launch unit -> capture unit" buffers trees difference]
set pairs [lsort -dictionary [array names pair_buffers]]
set pairs [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap pair $pairs {list $pair $pair_buffers($pair)}]]]
foreach {pair buffers} $pairs {
    puts $out [format "  %-36s %8d %6d %10.1f" $pair $buffers $pair_trees($pair) \
        [expr {$pair_difference($pair) / $buffers}]]
}
puts $out ""
puts $out "register to register buffers (trees) by clock arrival difference in ps, capture minus launch:"
puts $out [format "  %-14s %16s %16s" difference "one unit" "across units"]
foreach bin $::bin_names {
    set cells [lmap class $::pair_classes {format "%d (%d)" $bin_buffers($class,$bin) $bin_trees($class,$bin)}]
    puts $out [format "  %-14s %16s %16s" $bin {*}$cells]
}
puts $out [format "  %-14s %16s %16s" total {*}[lmap class $::pair_classes {
    format "%d (%d)" $count($class) $trees($class)}]]
puts $out ""
puts $out "masters:"
foreach master [lsort [array names masters]] {
    puts $out [format "  %-24s %6d" $master $masters($master)]
}
puts $out ""
puts $out "worst hold paths, clock arrivals in ps at the clock pins:"
puts $out [format "%7s %8s %8s %6s %4s  %-34s %s" slack launch capture crpr hold class "startpoint -> endpoint"]
puts $out [join $worst_lines \n]
close $out

puts "hold classes: [exec head -n 1 $report]"
