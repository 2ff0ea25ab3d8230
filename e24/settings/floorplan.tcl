# -----------------------------------------------------------------------------
# floorplan.tcl  The 24-entry derivative's outline, regions and pins
# -----------------------------------------------------------------------------
# Appended to release 1.0's floorplan settings, whose structure stands: eight
# strips in the same order from south to north, data from west to east, the
# dispatch column, the entry array with the tag spine at its centre, the issue
# column and the SRAM pairs in the east column, centred on their strips, and
# the same keep-outs. The outline is the one number set here; every other size
# is derived from it below or by the flow's scripts (strips, SRAM positions,
# grid phases).

# =============================================================================
# Outline
# =============================================================================
# A 2:1 rectangle whose width is a multiple of the row height (0.27 um), so
# that the core inside the 1.08 um margin holds whole rows and whole sites.
# The first full pass took its outline from release 1.0's growth between
# synthesis and routing, applied to the derivative's first synthesis, at 62%:
#
#   synthesized cells at ENTRIES 24              13,062.7 um2
#   times release 1.0's routed to synthesized    x 1.2131  (13,550.4 / 11,170.3)
#   taps and end caps, release 1.0's by rows        + 132 um2
#   16 payload SRAMs                              + 1,634 um2
#   total                                  17,612 um2 / 0.62 = 28,407 um2
#
# which is a die of 120.8 um by 241.6 um, rounded up to 448 rows (120.96 um).
# The outline is fixed from that pass's routed area (run r38): 15,894.3 um2 of
# cells, 128.1 of taps and 1,634.3 of SRAMs, 17,656.7 um2, need a core of
# 28,478.5 um2 at 62%. Of the 2:1 outlines on the placement grid, 447 rows
# give 62.3%, 448 rows 62.0% and 449 rows 61.7%, so the outline stays at 448
# rows: 120.96 by 241.92 um, a die of 29,262.64 um2.
set die_width      120.96
set die_height     [expr {2 * $die_width}]

# =============================================================================
# Regions
# =============================================================================
# The dispatch and issue columns hold logic that does not grow with the entry
# count and keep release 1.0's widths. The tag spine runs down the middle of
# the entry array, between the dispatch column and the SRAM column, whose
# width is the macro's, read from its abstract.
proc e24_macro_width {} {
    set lef [file join $::env(FLOW_HOME) platforms asap7 lef fakeregfile_32x46.lef]
    set stream [open $lef]
    set text [read $stream]
    close $stream
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
        error "e24 settings: no SIZE in $lef"
    }
    return $width
}
set e24_core_width  [expr {$die_width - 2 * $core_margin}]
set e24_entry_width [expr {$e24_core_width - $dispatch_width - $issue_width - 2 * [e24_macro_width]}]
set spine_x         [expr {$dispatch_width + $e24_entry_width / 2}]

# The south pins (load tags, flush and training) spread under the spine over
# the same share of the entry array as in release 1.0, where the span held
# 40 um of a 67.5 um array.
set south_span      [expr {$e24_entry_width * 40.0 / 67.54}]

# =============================================================================
# Pins
# =============================================================================
# Every pin keeps the edge, layer and order that it has in release 1.0's
# floorplan; its place along the edge is scaled to this outline and put on
# the nearest track. The template is release 1.0's floorplan DEF, which make
# builds first in the project's build folder: build/flow/floorplan/phlox_iq.def.
# The flow runs in the derivative's copy, whose build folder is build/e24, a
# folder inside the project's, so the project's build folder is the parent of
# the copy's.
set e24_copy_build     [file dirname [file normalize build/flow]]
set e24_project_build  [file dirname $e24_copy_build]
set pin_template       [file join $e24_project_build flow floorplan phlox_iq.def]
set pin_template_scale 1
