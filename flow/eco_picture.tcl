# ============================================================================
# eco_picture.tcl - PNG pictures of the memory clock gates
# ============================================================================

# Run in the GUI build of OpenROAD from a DEF, with QT_QPA_PLATFORM=offscreen:
# PICTURE_DEF is the layout, PICTURE_PNG the whole block with the gates and
# their memories marked over the clock nets, PICTURE_ZOOM_PNG the gates of
# the two west window RAMs up close.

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
    # Clock nets, gates and memories
    # ------------------------------------------------------------------------

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach pattern {*u_read_gate.u_icg *u_write_gate.u_icg *u_kernel_ram.u_gate.u_icg *u_pulse_ram.u_gate.u_icg} {
        select -type Inst -name $pattern -highlight 4
    }
    foreach pattern {*u_macro} {
        select -type Inst -name $pattern -highlight 2
    }
    gui::clear_selections
    save_image -width $width $::env(PICTURE_PNG)

    # ------------------------------------------------------------------------
    # West window RAMs up close
    # ------------------------------------------------------------------------

    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    save_image -area {26 30 58 38} -width $width $::env(PICTURE_ZOOM_PNG)
}

gui::show draw_pictures false
