# -----------------------------------------------------------------------------
# pdn.tcl  Tap and power grid settings
# -----------------------------------------------------------------------------

# =============================================================================
# Taps
# =============================================================================
set tap_cell      TAPCELL_ASAP7_75t_R
set tap_distance  25

# =============================================================================
# Straps: layer, width, VDD to VSS spacing, pitch (um)
# =============================================================================
set rail_width    0.018
set rail_pitch    0.54

set m5_strap      {width 0.120 spacing 0.072 pitch 5.4}
set m6_strap      {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap      {width 0.544 spacing 0.544 pitch 10.8}

# Over each payload SRAM, from its own origin: two VDD and VSS pairs on M5
# and M7, and a pair every 2.7 um on M6.
set sram_m5       {width 0.120 spacing 0.600 pitch 2.880 offset 0.600}
set sram_m6       {width 0.288 spacing 0.096 pitch 2.700 offset 0.513}
set sram_m7       {width 0.544 spacing 0.544 pitch 3.040 offset 0.200}

# =============================================================================
# Mesh under the bumps
# =============================================================================
# The bumps form one 50 um array from the die origin, sites at (12.5, 12.5)
# plus multiples of 50 um, VDD where the two indices add up to an even number
# and VSS where odd, so each column and row of sites holds both rails. A
# VDD and VSS pair of straps every 10 um puts two straps of each rail under
# every 20 um pad, whichever rail the pad carries.
set bump_pitch    50.0
set bump_first    12.5
set pad_size      20.0
set mesh_width    1.6
set mesh_pitch    10.0
set mesh_offset   2.5

# =============================================================================
# Via arrays
# =============================================================================
# The kit's rules need wider cut pitches above M6 than pdngen picks.
set m6_m7_cut     {0.078 0.078}
set m7_m8_cut     {0.114 0.114}
set m8_m9_cut     {0.114 0.114}
