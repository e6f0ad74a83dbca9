# ============================================================================
# layout_picture.tcl - PNG pictures of a placed layout
# ============================================================================

# Run as: LAYOUT_DEF=placed.def LAYOUT_PNG=out.png \
#   QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit scripts/layout_picture.tcl
# LAYOUT_DENSITY_PNG, if set, also gets the placement density map.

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

# The pictures are drawn in the GUI, which gui::show opens and closes.
proc draw_pictures {} {
    gui::fit
    # ----------------------------------------------------------------------------
    # Cells, macros, pins and the M7 reservation
    # ----------------------------------------------------------------------------

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 1200 $::env(LAYOUT_PNG)

    # ----------------------------------------------------------------------------
    # Placement density
    # ----------------------------------------------------------------------------

    if {[info exists ::env(LAYOUT_DENSITY_PNG)]} {
        gui::set_display_controls "Instances/StdCells/*" visible false
        gui::set_display_controls "Blockages/*" visible false
        gui::set_heatmap Placement rebuild
        gui::set_display_controls "Heat Maps/Placement Density" visible true
        save_image -width 1200 $::env(LAYOUT_DENSITY_PNG)
    }
}

gui::show draw_pictures false
