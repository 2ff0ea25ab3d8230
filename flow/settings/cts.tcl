# -----------------------------------------------------------------------------
# cts.tcl  Clock tree and timing repair settings
# -----------------------------------------------------------------------------

# =============================================================================
# Tree
# =============================================================================
# LVT buffers keep the insertion inside 320 to 380 ps without spending the
# SLVT budget of the loop.
set cts_root_buffer  BUFx24_ASAP7_75t_L
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size     20
set cluster_diameter 50

# =============================================================================
# Repair, in ps
# =============================================================================
set setup_margin     0
set hold_margin      10
