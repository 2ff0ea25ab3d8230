# -----------------------------------------------------------------------------
# picture.tcl  Layout picture from a DEF
# -----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PICTURE_DEF)

# The viewer draws only from inside its own event loop, so the drawing
# commands go to gui::show as one script. Cells, macros and the upper straps
# show; rails and pins are left out.
set view {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M5 M7 M9} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Instances/*" visible true
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
append view "\nsave_image -resolution $resolution [file normalize $::env(PICTURE_OUT)]"
gui::show $view false
