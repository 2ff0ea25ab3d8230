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

# Strips, from the core inset and the eight equal strips, south to north
source flow/settings/floorplan.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set strip_height [expr {($die_y1 - 2 * $core_margin) / [llength $strips]}]

# The viewer draws only from inside its own event loop, so the drawing
# commands go to gui::show as one script. Cells, the SRAMs and the clock
# tree's wires on M2 to M7 show. Every other net fills M5 to M7 too densely
# to leave the cells visible, and the supply nets, fill cells and the M8 and
# M9 mesh are left out.
set view {
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
}
# Each strip is drawn as a region of its own, only in this session and never
# written, so that the viewer outlines it; its name alone labels it at its
# middle. (A ruler would add its length, the die width, to every label.)
set margin [expr {round($core_margin * $dbu)}]
for {set index 0} {$index < [llength $strips]} {incr index} {
    set y0 [expr {round(($core_margin + $index * $strip_height) * $dbu)}]
    set y1 [expr {round(($core_margin + ($index + 1) * $strip_height) * $dbu)}]
    set region [odb::dbRegion_create $block picture_strip_$index]
    odb::dbBox_create $region $margin $y0 [expr {[$die xMax] - $margin}] $y1
    set y [expr {$core_margin + ($index + 0.5) * $strip_height}]
    append view "\ngui::add_label [expr {0.35 * $die_x1}] $y [lindex $strips $index] center white 14 strip_$index"
}
append view "\ngui::set_display_controls {Misc/Regions} visible true"
# PICTURE_START names the start cells of an ECO: every other cell but fill
# and taps is highlighted, so the ECO's cells stand out.
if {[info exists ::env(PICTURE_START)]} {
    set stream [open $::env(PICTURE_START)]
    set start [dict create]
    foreach name [split [read $stream] \n] { dict set start $name 1 }
    close $stream
    set marked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} continue
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
        lappend marked [$inst getName]
    }
    append view "\ngui::set_display_controls {Nets/*} visible false"
    append view "\ngui::set_display_controls {Layers/*} visible false"
    append view "\nforeach name [list $marked] { select -type Inst -name \$name -highlight 1 }"
    puts "picture: [llength $marked] cells marked"
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
append view "\nsave_image -resolution $resolution [file normalize $::env(PICTURE_OUT)]"
gui::show $view false
