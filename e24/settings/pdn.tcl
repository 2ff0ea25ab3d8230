# -----------------------------------------------------------------------------
# pdn.tcl  The 24-entry derivative's bump array
# -----------------------------------------------------------------------------
# Appended to release 1.0's grid settings, whose straps, SRAM grids and via
# arrays stand: their pitches are the cells' and the macros', not the
# outline's, and the core straps keep their phase to the tag spine, which the
# outline sets. The bump array is release 1.0's 50 um checkerboard, VDD where
# the two indices add up to an even number and VSS where odd, with 20 um pads,
# centred on the die so that the die centre is a site, as release 1.0's is.
# Scripts that read these settings alone (the bump model) read the outline
# from the floorplan settings beside them.
if {![info exists die_width]} {
    source [file join [file dirname [file normalize [info script]]] floorplan.tcl]
}
set bump_first_x  [expr {fmod($die_width / 2, $bump_pitch)}]
set bump_first_y  [expr {fmod($die_height / 2, $bump_pitch)}]
