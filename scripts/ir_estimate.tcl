# ============================================================================
# ir_estimate.tcl - static drop of the supply grid on a placed DEF
# ============================================================================

# Run as: IR_DEF=placed.def IR_OUT=folder/name openroad -no_splash -exit scripts/ir_estimate.tcl
# IR_ACTIVITY (default 0.2) is the toggle rate given to every net, and each
# macro draws IR_MACRO_MW (default 1.5). The layers take the kit's sheet and
# cut resistances, and each net is fed over its M9 pins, as sign-off does.
# Before the clock tree each clock gate carries its whole clock load, so the
# drop is also given without the rows next to clock gates.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR)
                                                      : "$::env(FLOW_HOME)/platforms/asap7"}]
set activity [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : 0.2}]
set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : 1.5}]
set supply   0.7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib*] {
    read_liberty $lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(IR_DEF)

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

create_clock -name clk -period 1162.6 [get_ports clk]
source $platform/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input -activity $activity -duty 0.5
report_power

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$macro_mw * 1e-3}]
    }
}

# ----------------------------------------------------------------------------
# Grid resistance and feeds
# ----------------------------------------------------------------------------

# Ohms a square for metal, ohms a cut for vias
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401
                      M8 0.401 M9 0.401 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2
                      V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# The solver holds a pin at its voltage over the whole pin, so the M9 pin
# shapes become wires, and one new pin over them is the source.
proc feed_over_m9_pins {net} {
    set wire  [odb::dbSWire_create $net ROUTED]
    set shapes {}
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                if {[$layer getName] eq "M9"} {
                    lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $pin
        }
    }
    set source [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    foreach shape $shapes {
        odb::dbBox_create $source {*}$shape
    }
    $source setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------------

proc percentile {sorted share} {
    return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

foreach name {VDD VSS} {
    set net [$block findNet $name]
    feed_over_m9_pins $net
    set file $::env(IR_OUT).$name.csv
    analyze_power_grid -net $name -voltage_file $file

    set rows  {}
    array unset gate_rows
    set stream [open $file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$name eq "VDD" ? $supply - $volts : $volts}]
        lappend rows [list $inst $x $y $drop]
        if {[string match *icg* $inst]} {
            lappend gate_rows([expr {int(round($y / 0.27))}]) $x
        }
    }
    close $stream

    # Clock gates are looked up by row, five rows up and down
    set drops [lsort -real [lmap row $rows {lindex $row 3}]]
    set worst_away 0.0
    set worst_inst ""
    foreach row $rows {
        lassign $row inst x y drop
        if {$drop <= $worst_away} {
            continue
        }
        set near 0
        set centre [expr {int(round($y / 0.27))}]
        for {set other [expr {$centre - 5}]} {$other <= $centre + 5 && !$near} {incr other} {
            if {[info exists gate_rows($other)]} {
                foreach gate_x $gate_rows($other) {
                    if {abs($x - $gate_x) < 6.0} {
                        set near 1
                        break
                    }
                }
            }
        }
        if {!$near} {
            set worst_away $drop
            set worst_inst "$inst ($x, $y)"
        }
    }
    puts [format "drop %s: median %.1f mV, 99th percentile %.1f mV (%.2f%%), worst %.1f mV (%.2f%%),\
 worst away from clock gates %.1f mV (%.2f%%) at %s" $name \
        [expr {1e3 * [percentile $drops 0.5]}] [expr {1e3 * [percentile $drops 0.99]}] \
        [expr {100.0 * [percentile $drops 0.99] / $supply}] [expr {1e3 * [lindex $drops end]}] \
        [expr {100.0 * [lindex $drops end] / $supply}] [expr {1e3 * $worst_away}] \
        [expr {100.0 * $worst_away / $supply}] $worst_inst]
}
