# -----------------------------------------------------------------------------
# pdn.tcl  Tap and power grid settings
# -----------------------------------------------------------------------------

# =============================================================================
# Taps
# =============================================================================
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25

# =============================================================================
# Bumps
# =============================================================================
# One 50 um array, centred on the die so that the die centre is a site, with
# VDD where the two indices add up to an even number and VSS where odd. The
# die then holds three columns (x = 6.43, 56.43 and 106.43 um) and five rows
# (y = 12.86 to 212.86 um), 8 VDD and 7 VSS sites. The east column stands
# 6 um inside the east edge, next to the SRAM column.
set bump_pitch    50.0
set bump_first_x  6.43
set bump_first_y  12.86
set pad_size      20.0

# =============================================================================
# Straps: layer, width, VDD to VSS spacing, pitch (um)
# =============================================================================
set rail_width    0.018
set rail_pitch    0.54

set m5_strap      {width 0.120 spacing 0.072 pitch 5.4}
set m6_strap      {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set m7_strap      {width 0.544 spacing 0.544 pitch 10.8}

# Extra M7 pairs at a quarter of the core pitch from the west face of the
# SRAM column to the east edge of the core, where two thirds of the current
# is drawn. They keep the core pairs' phase, so every fourth one coincides
# with a core pair.
set column_m7     {width 0.544 spacing 0.544 pitch 2.7}

# =============================================================================
# Mesh on M8 and M9
# =============================================================================
# M8 straps are at the layer's widest (2 um) and M9 straps as wide as the
# bump sites allow, each with the 1 um spacing that wide metal needs. Every
# 20 um pad covers straps of its own rail on M9.
set m8_strap      {width 2.0 spacing 1.0 pitch 6.0 offset 0.5}
set m9_strap      {width 4.0 spacing 1.0 pitch 10.0 offset 0.5}

# =============================================================================
# Payload SRAMs
# =============================================================================
# Over each macro, from its own origin. M5 pairs every 1.6 um cross all
# eleven M4 supply bars of each rail with about 200 V4 cuts a rail, against
# about 40 with two pairs. M6 and M7 are as dense as their rules allow over
# the macro, since each SRAM draws 5.7 mW through an area of 6 by 17 um.
set sram_m5       {width 0.408 spacing 0.392 pitch 1.600 offset 0.200}
set sram_m6       {width 0.288 spacing 0.096 pitch 1.350 offset 0.513}
set sram_m7       {width 0.544 spacing 0.544 pitch 2.200 offset 0.200}

# =============================================================================
# Via arrays
# =============================================================================
# The kit's rules need wider cut pitches above M6 than pdngen picks.
set m6_m7_cut     {0.078 0.078}
set m7_m8_cut     {0.114 0.114}
set m8_m9_cut     {0.114 0.114}
