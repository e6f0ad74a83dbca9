# ============================================================================
# ci_break.tcl - inputs broken on purpose for the ci_checks self-test
# ============================================================================

# Writes FAULT.odb and FAULT.sdc into BREAK_DIR, one fault each: a query that
# matches nothing, an output left without delay, a flip-flop of the logic
# with no clock, a supply pin taken off its net, two overlapping macros and a
# third of the cells turned to SLVT.

set folder $::env(BREAK_DIR)
file mkdir $folder

proc write_extra_sdc {name text} {
    set handle [open $::folder/$name.sdc w]
    puts $handle $text
    close $handle
}

read_db $::env(BREAK_ODB)
set block [ord::get_db_block]

# Constraints
write_db $folder/sdc.odb
write_extra_sdc sdc "set_false_path -to \[get_ports no_such_port\]"
write_db $folder/unconstrained.odb
write_extra_sdc unconstrained "unset_output_delay -clock clk \[get_ports m_axis_tvalid\]"

# A flip-flop of the logic with its clock pin taken off the clock
set unclocked ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set unclocked $inst
        break
    }
}
set clock_pin [$unclocked findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
write_db $folder/unclocked.odb
write_extra_sdc unclocked ""
$clock_pin connect $clock_net

# A loose supply pin on the first macro
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach iterm [[lindex $macros 0] getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        set supply [$iterm getNet]
        $iterm disconnect
        write_db $folder/supply.odb
        $iterm connect $supply
        break
    }
}
write_extra_sdc supply ""

# Overlapping macros
set target [[lindex $macros 0] getBBox]
set moved [lindex $macros 1]
set status [$moved getPlacementStatus]
set home_x [[$moved getBBox] xMin]
set home_y [[$moved getBBox] yMin]
$moved setPlacementStatus PLACED
$moved setLocation [$target xMin] [$target yMin]
write_db $folder/macro.odb
write_extra_sdc macro ""
$moved setLocation $home_x $home_y
$moved setPlacementStatus $status

# SLVT beyond its share
set db [ord::get_db]
set turned 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch] || [incr seen] % 3} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} { incr turned }
}
puts "ci_break: $turned cells turned to SLVT"
write_db $folder/slvt.odb
write_extra_sdc slvt ""
