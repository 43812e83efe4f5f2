# Layout picture

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CVA_DEF)

# Draw cells, macros and blockages over the signal layers; the supply grid only where asked.
# The display controls work only inside the viewer, so the drawing runs there.
proc draw {} {
    set grid [info exists ::env(CVA_SHOW_GRID)]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible $grid
    gui::set_display_controls "Nets/Ground" visible $grid
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    set resolution [expr {[info exists ::env(CVA_RESOLUTION)] ? $::env(CVA_RESOLUTION) : 0.25}]
    save_image -resolution $resolution $::env(CVA_IMAGE)
}
gui::show draw false
