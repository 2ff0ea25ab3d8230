# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, regions, macro and pin settings
# -----------------------------------------------------------------------------

# =============================================================================
# Outline
# =============================================================================
# The die is twice as tall as wide. Its width is a multiple of the row height
# (0.27 um), so that the core inside a 1.08 um margin holds whole rows and
# whole sites. The core holds the cells at 62% after routing:
#
#   synthesized cells at ENTRIES 20          10,901 um2
#   scan flops, 12,003 x 0.073 um2            + 875 um2
#   tree, repair and hold buffers, 15%      + 1,766 um2
#   taps and end caps                          + 82 um2
#   16 payload SRAMs                        + 1,634 um2
#   total                                  15,258 um2 / 0.62 = 24,610 um2
#
# which is a core of 110.9 um by 221.8 um.
set die_width      112.86
set die_height     [expr {2 * $die_width}]
set core_margin    1.08

# =============================================================================
# Regions, from the west edge of the core
# =============================================================================
# The entry array takes the width left between the dispatch column and the
# SRAM column, and the tag spine runs down its middle.
set dispatch_width 20.0
set issue_width    11.0
set spine_x        53.8

# South to north, one strip each, named by queue instance.
set strips         {u_queue5 u_queue6 u_queue0 u_queue1 u_queue2 u_queue3 u_queue4 u_queue7}

# =============================================================================
# Macros
# =============================================================================
# Rows stop this far from each macro, leaving the faces free for pin access.
set macro_halo_x   1.08
set macro_halo_y   0.54

# =============================================================================
# Pins
# =============================================================================
set pin_layer_hor  M4
set pin_layer_ver  M5
set south_span     40.0

# =============================================================================
# Routing
# =============================================================================
set signal_layers  M2-M7
set clock_layers   M4-M7
