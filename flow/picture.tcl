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

# Show cells and macros; show the supply grid only where asked
gui::set_display_controls "Layers/*" visible [expr {[info exists ::env(CVA_SHOW_GRID)] ? true : false}]
gui::set_display_controls "Nets/Power" visible [expr {[info exists ::env(CVA_SHOW_GRID)] ? true : false}]
gui::set_display_controls "Nets/Ground" visible [expr {[info exists ::env(CVA_SHOW_GRID)] ? true : false}]
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible false
save_image -resolution [expr {[info exists ::env(CVA_RESOLUTION)] ? $::env(CVA_RESOLUTION) : 0.25}] $::env(CVA_IMAGE)
