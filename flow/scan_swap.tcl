# ============================================================================
# scan_swap.tcl - every flop becomes a scan flop
# ============================================================================

# The flow's own scan replacement crashes on this platform, so each DFFHQN
# is rebuilt as the SDFH of the same drive and threshold voltage. SDFH has
# QN only, as DFFHQN has, so the data path keeps its polarity. SI stays open
# until the chains are stitched after global placement.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
    error "the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

set swapped   0
set strangers {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDF} $master_name]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_\w+)$} $master_name -> drive suffix]} {
        if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master_name]} {
            lappend strangers "[$inst getName] ($master_name)"
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
        lappend strangers "[$inst getName] ($master_name)"
        continue
    }

    set name        [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
        lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set location    [$inst getLocation]
    set orientation [$inst getOrient]
    set status      [$inst getPlacementStatus]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable_net
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}

if {[llength $strangers] > 0} {
    error "[llength $strangers] flops have no scan twin: [lrange $strangers 0 9]"
}
puts "scan swap: $swapped flops now SDFH"
