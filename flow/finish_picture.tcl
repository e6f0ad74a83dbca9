# ============================================================================
# finish_picture.tcl - PNG pictures of the routed block
# ============================================================================

# Run in the GUI build of OpenROAD from a DEF, with QT_QPA_PLATFORM=offscreen:
# PICTURE_DEF is the layout, PICTURE_PNG the routed picture,
# PICTURE_CLOCK_PNG the clock nets over the cells and PICTURE_M7_PNG the M7
# wires alone, between the reserved bands.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

proc draw_pictures {} {
    set width 1600
    gui::fit

    # ------------------------------------------------------------------------
    # Routing, supply nets left out
    # ------------------------------------------------------------------------

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $width $::env(PICTURE_PNG)

    # ------------------------------------------------------------------------
    # Clock nets
    # ------------------------------------------------------------------------

    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Instances/StdCells/Sequential" visible true
    save_image -width $width $::env(PICTURE_CLOCK_PNG)

    # ------------------------------------------------------------------------
    # M7 alone
    # ------------------------------------------------------------------------

    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M7" visible true
    save_image -width $width $::env(PICTURE_M7_PNG)
}

gui::show draw_pictures false
