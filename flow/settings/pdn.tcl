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

# =============================================================================
# Mesh under the bumps
# =============================================================================
# Bumps sit at a 50 um pitch from the die origin, VDD at (12.5, 12.5) and VSS
# at (37.5, 37.5) plus multiples of 50 um, so each mesh strap runs under one
# column or row of one rail's bumps.
set bump_pitch    50.0
set bump_vdd      12.5
set bump_vss      37.5
set mesh_width    1.6

# =============================================================================
# Via arrays
# =============================================================================
# The kit's rules need wider cut pitches above M6 than pdngen picks.
set m6_m7_cut     {0.078 0.078}
set m7_m8_cut     {0.114 0.114}
set m8_m9_cut     {0.114 0.114}
