# ============================================================================
# scan_stitch.tcl - scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------------------

# Spare flops stay out of the chains, their scan pins tied low.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                              [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set scan_in  {}
set scan_out {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend scan_in [list $index $bterm]
    } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
        lappend scan_out [list $index $bterm]
    }
}
set scan_in  [lmap entry [lsort -integer -index 0 $scan_in]  {lindex $entry 1}]
set scan_out [lmap entry [lsort -integer -index 0 $scan_out] {lindex $entry 1}]
set chains   [llength $scan_in]
if {$chains == 0 || [llength $scan_out] != $chains || [llength $flops] < $chains} {
    error "scan stitch needs as many scan_out as scan_in ports and a flop for each"
}

# ----------------------------------------------------------------------------
# Order: eight stripes of equal count, each run up and down in columns
# ----------------------------------------------------------------------------

# Each stripe is cut into an even number of columns about three flop widths
# wide. The chain runs north in the first column and south in the next, so
# it starts and ends near the scan ports on the south edge.
set column_width 3.0
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
set start 0
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set x1 [lindex $stripe 0 1]
    set x2 [lindex $stripe end 1]
    set columns [expr {max(2, 2 * int(round(($x2 - $x1) / (2.0 * $column_width))))}]
    set by_column [lrepeat $columns {}]
    foreach flop $stripe {
        set column [expr {$x2 > $x1 ? min($columns - 1, int(($columns * ([lindex $flop 1] - $x1)) / ($x2 - $x1))) : 0}]
        lset by_column $column [concat [lindex $by_column $column] [list $flop]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
        foreach flop [lsort -real $direction -index 2 [lindex $by_column $column]] {
            lappend order [lindex $flop 0]
        }
    }
    lappend orders $order
}

# ----------------------------------------------------------------------------
# Net and pin queries
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc output_net_of {inst name} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc connect_input {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The RTL ties scan_out low. Walking back from the port through buffers and
# inverters to the tie cell, the input nearest the tie is moved onto the
# chain's last net, and the tie goes. Without a buffer on the way one is
# added, so the flop's own net keeps its loads. Its supply pins are joined
# here, since the grid's global connections ran before it existed.
proc drive_scan_out {bterm chain_net index} {
    set block [ord::get_db_block]
    set net   [$bterm getNet]
    set nearest_input ""
    set inversions 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [$inst getMaster]
        set type   [$master getType]
        if {$type eq "CORE_TIELOW" || $type eq "CORE_TIEHIGH"} {
            $driver disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
            odb::dbInst_destroy $inst
            break
        }
        set inputs [signal_pins $master INPUT]
        if {[llength $inputs] != 1 || [llength [signal_pins $master OUTPUT]] != 1} {
            error "[$bterm getName] is driven by logic ([$inst getName]), not by a constant"
        }
        if {[string match INV* [$master getName]]} {
            incr inversions
        }
        set nearest_input [$inst findITerm [lindex $inputs 0]]
        set net [$nearest_input getNet]
    }

    if {$nearest_input ne ""} {
        connect_input $nearest_input $chain_net
        return $inversions
    }

    set port_net [$bterm getNet]
    set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_MASTER)]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm [lindex [signal_pins $buffer_master INPUT] 0]] connect $chain_net
    [$buffer findITerm [lindex [signal_pins $buffer_master OUTPUT] 0]] connect $port_net
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin]))}] \
                        [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin]))}]
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    return 0
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set report [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $report "# chain position instance; each SDFH passes SI to QN inverted"
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set net   [[lindex $scan_in $chain] getNet]
    set position 0
    foreach flop $order {
        connect_input [$flop findITerm SI] $net
        if {[[$flop findITerm SE] getNet] eq "NULL"} {
            error "[$flop getName] has no scan enable"
        }
        puts $report "$chain $position [$flop getName]"
        set net [output_net_of $flop "scan_chain_${chain}_$position"]
        incr position
    }
    set inversions [drive_scan_out [lindex $scan_out $chain] $net $chain]
    set parity [expr {([llength $order] + $inversions) % 2}]
    puts $report "# chain $chain: [llength $order] flops, scan_out is scan_in [expr {$parity ? {inverted} : {as shifted}}]"
    lappend lengths [llength $order]
}
close $report
puts "scan stitch: $chains chains of [join $lengths {, }] flops"
