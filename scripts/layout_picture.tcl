# ============================================================================
# layout_picture.tcl - PNG pictures of a placed layout
# ============================================================================

# Run as: LAYOUT_DEF=placed.def LAYOUT_PNG=units.png \
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl
# LAYOUT_DENSITY_PNG, if set, also gets the placement density map,
# LAYOUT_SPARES_PNG the spare cells (spare_*) in red, LAYOUT_FIX_PNG the nets
# listed first on each line of LAYOUT_FIX_NETS in red over the spare cells in
# yellow, in the window LAYOUT_FIX_AREA (x1 y1 x2 y2, um), and LAYOUT_WIDTH
# sets the width in pixels (default 640).

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR)
                                                      : "$::env(FLOW_HOME)/platforms/asap7"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Highlight groups 0 to 7 draw green, yellow, cyan, magenta, red, dark green,
# purple and blue. Only registers keep their unit's name in the netlist, so
# the colours show where each unit's registers are.
set ::unit_colours {
    0 {u_solver*}
    1 {lane*}
    2 {u_candidate_rf*}
    3 {u_pick_tree* u_pursuit_ctrl*}
    4 {u_ingress* u_config*}
    5 {u_loader*}
    6 {u_pulse_adder*}
    7 {u_egress*}
}

# The pictures are drawn in the GUI, which gui::show opens and closes.
proc draw_pictures {} {
    set width [expr {[info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 640}]
    gui::fit

    # ------------------------------------------------------------------------
    # Units, macros, pins and the M7 reservation
    # ------------------------------------------------------------------------

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach {group patterns} $::unit_colours {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $group
        }
    }
    gui::clear_selections
    save_image -width $width $::env(LAYOUT_PNG)
    gui::clear_highlights -1

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------

    if {[info exists ::env(LAYOUT_SPARES_PNG)]} {
        select -type Inst -name spare_* -highlight 4
        gui::clear_selections
        save_image -width $width $::env(LAYOUT_SPARES_PNG)
        gui::clear_highlights -1
    }

    # ------------------------------------------------------------------------
    # Nets and spares of a metal-only fix, in a window around it
    # ------------------------------------------------------------------------

    if {[info exists ::env(LAYOUT_FIX_PNG)]} {
        set handle [open $::env(LAYOUT_FIX_NETS)]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Blockages/*" visible false
        select -type Inst -name spare_* -highlight 1
        foreach line $lines {
            select -type Net -name [lindex $line 0] -highlight 4
        }
        gui::clear_selections
        save_image -area $::env(LAYOUT_FIX_AREA) -width $width $::env(LAYOUT_FIX_PNG)
        gui::clear_highlights -1
        gui::set_display_controls "Layers/*" visible true
        gui::set_display_controls "Blockages/*" visible true
    }

    # ------------------------------------------------------------------------
    # Placement density
    # ------------------------------------------------------------------------

    if {[info exists ::env(LAYOUT_DENSITY_PNG)]} {
        gui::set_display_controls "Layers/*" visible false
        gui::set_display_controls "Blockages/*" visible false
        gui::set_heatmap Placement rebuild
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        save_image -width $width $::env(LAYOUT_DENSITY_PNG)
    }
}

gui::show draw_pictures false
