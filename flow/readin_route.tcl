# ============================================================================
# readin_route.tcl - top floorplan and a bus routed over the abstract
# ============================================================================

source [file join [file dirname [info script]] floorplan.tcl]

set name   $::env(DESIGN_NAME)
set views  $::env(READIN_VIEWS)
set out    $::env(READIN_DIR)
file mkdir $out

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_lef [file join $views $name.lef]
read_verilog $::env(READIN_TOP_NETLIST)
link_design $::env(READIN_TOP)

set block  [fp_block]
set tech   [ord::get_db_tech]
set master [[ord::get_db] findMaster $name]
set macro  ""
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
        set macro $inst
    }
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The margins are whole rows, and whole M5 and M7 pitches, so that the
# block's pins and bands fall on the top's tracks.
set margin_x 25.920
set margin_y 21.600
set block_w  [fp_um [$master getWidth]]
set block_h  [fp_um [$master getHeight]]
set die_w    [expr {$block_w + 2 * $margin_x}]
set die_h    [expr {$block_h + 2 * $margin_y}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list 1.080 1.080 [expr {$die_w - 1.080}] [expr {$die_h - 1.080}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

place_macro -macro_name [$macro getName] -location [list $margin_x $margin_y] -orientation R0
lassign [$macro getLocation] x y
if {$x != [fp_to_dbu $margin_x] || $y != [fp_to_dbu $margin_y]} {
    error "readin route: the block was placed at [fp_um $x] [fp_um $y], not at $margin_x $margin_y"
}
$macro setPlacementStatus FIRM
puts [format "readin route: die %.3f x %.3f um, %s at %.3f %.3f" $die_w $die_h [$macro getName] \
    $margin_x $margin_y]

# ----------------------------------------------------------------------------
# Ports facing the block's pins
# ----------------------------------------------------------------------------

# Each port stands on the die edge straight out from its pin, on the pin's
# layer.
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
        continue
    }
    set box   [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {$margin_x + [fp_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y     [expr {$margin_y + [fp_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {[fp_um [$box xMin]] <= 0.0} {
        set location [list 0 $y]
    } elseif {[fp_um [$box xMax]] >= $block_w} {
        set location [list $die_w $y]
    } elseif {[fp_um [$box yMin]] <= 0.0} {
        set location [list $x 0]
    } else {
        set location [list $x $die_h]
    }
    place_pin -pin_name [$mterm getName] -layer $layer -location $location -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Neighbour-path bus in the reserved bands
# ----------------------------------------------------------------------------

# The bands are laid out from the floorplan's settings on the block's M7
# tracks, not read from the abstract, so that a band the abstract closes
# still gets its nets. The even bit of a band runs on its first track, port
# to port, and the odd bit between two buffers over its middle.
set m7     [$tech findLayer M7]
set tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
    set x [fp_um $x]
    if {$x > $margin_x && $x < $margin_x + $block_w} {
        lappend tracks $x
    }
}
set band_tracks  $::env(M7_BAND_TRACKS)
set period       $::env(M7_BAND_PERIOD_TRACKS)
set half_width   [expr {[fp_um [$m7 getWidth]] / 2.0}]
set bands        {}
for {set start [expr {($period - $band_tracks) / 2}]} {$start + $band_tracks <= [llength $tracks]} \
        {incr start $period} {
    lappend bands [list [lindex $tracks $start] [lindex $tracks [expr {$start + $band_tracks - 1}]]]
}

set north_y [expr {$margin_y + $block_h + $margin_y / 2.0}]
set south_y [expr {$margin_y / 2.0}]
set index   0
foreach band $bands {
    lassign $band first last
    set middle [expr {($first + $last) / 2.0}]
    place_pin -pin_name "neighbour_north\[[expr {2 * $index}]\]" -layer M7 -location [list $first $die_h]
    place_pin -pin_name "neighbour_south\[[expr {2 * $index}]\]" -layer M7 -location [list $first 0]
    place_pin -pin_name "neighbour_north\[[expr {2 * $index + 1}]\]" -layer M7 -location [list $last $die_h]
    place_pin -pin_name "neighbour_south\[[expr {2 * $index + 1}]\]" -layer M7 -location [list $last 0]
    place_inst -name u_bus_north_$index -location [list $middle $north_y]
    place_inst -name u_bus_south_$index -location [list $middle $south_y]
    incr index
}
if {$index != [llength [get_ports neighbour_north*]] / 2} {
    error "readin route: $index bands for [llength [get_ports neighbour_north*]] bus bits"
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set drc_report [file join $out readin_route.drc.rpt]
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $drc_report
write_def [file join $out $::env(READIN_TOP).def]

# ----------------------------------------------------------------------------
# Bus nets against their bands
# ----------------------------------------------------------------------------

# Every bus net crosses the block on M7 inside its own band and nowhere
# else, over the full height of the block.
set block_y1 [fp_to_dbu $margin_y]
set block_y2 [fp_to_dbu [expr {$margin_y + $block_h}]]
set block_x1 [fp_to_dbu $margin_x]
set block_x2 [fp_to_dbu [expr {$margin_x + $block_w}]]
set shape    [odb::dbShape]
set shapes   [odb::dbWireShapeItr]
set faults   {}
set index    0
foreach band $bands {
    lassign $band first last
    set band_x1 [fp_to_dbu [expr {$first - $half_width}]]
    set band_x2 [fp_to_dbu [expr {$last + $half_width}]]
    foreach net_name [list "neighbour_north\[[expr {2 * $index}]\]" "neighbour_bus\[$index\]"] {
        set net [$block findNet $net_name]
        set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
        if {$wire eq "NULL"} {
            lappend faults "net $net_name of band $index has no wire"
            continue
        }
        set spans {}
        set stray 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape xMax] <= $block_x1 || [$shape xMin] >= $block_x2
                    || [$shape yMax] <= $block_y1 || [$shape yMin] >= $block_y2} {
                continue
            }
            if {[$shape isVia] || [$shape getTechLayer] ne $m7
                    || [$shape xMin] < $band_x1 || [$shape xMax] > $band_x2} {
                incr stray
                continue
            }
            lappend spans [list [$shape yMin] [$shape yMax]]
        }
        set reach $block_y1
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] <= $reach} {
                set reach [expr {max($reach, [lindex $span 1])}]
            }
        }
        if {$stray} {
            lappend faults "net $net_name of band $index: $stray of its shapes over the block lie off M7 or outside the band"
        } elseif {$reach < $block_y2} {
            lappend faults "net $net_name of band $index does not cross the block on M7 in its band"
        }
    }
    incr index
}
foreach fault [lrange $faults 0 19] {
    puts "readin route: $fault"
}

# ----------------------------------------------------------------------------
# Violations left by the router
# ----------------------------------------------------------------------------

# The report of detailed_route holds one block a violation, each opened by
# a line that names its type.
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*violation type:} $line]} {
            incr violations
        }
    }
    close $handle
} else {
    error "readin route: detailed_route wrote no report $drc_report"
}

puts [format "readin route: %d bands, %d bus nets, %d outside their band, %d routing violations" \
    [llength $bands] [expr {2 * [llength $bands]}] [llength $faults] $violations]
if {[llength $faults] || $violations} {
    error "readin route: failed"
}
puts "readin route: bus routed in every band"
