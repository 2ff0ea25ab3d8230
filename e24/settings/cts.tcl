# -----------------------------------------------------------------------------
# cts.tcl  The 24-entry derivative's clock tree settings
# -----------------------------------------------------------------------------
# Appended to release 1.0's clock tree settings. The trunk runs on the
# diagonal from the southwest port to the core's centre, which the flow takes
# from the outline. Below the root the tree builder needs a leaf level more
# for this die's registers, so with release 1.0's three trunk stages the
# pins reached 354.8 to 382.4 ps after routing, past the window of 320 to
# 380 ps. Each BUFx24 stage of the trunk takes about 33 ps at SS. The trunk
# has two stages here, whose longer wires give some of that back, and the
# pins arrive 19 ps earlier, near the middle of the window. Release 1.2's
# trim of early leaves is in e24/settings.mk.

# =============================================================================
# Trunk and tree
# =============================================================================
set trunk_stages     2
set cluster_size     20
set cluster_diameter 50
set max_skew         20

# =============================================================================
# Insertion window at SS, in ps
# =============================================================================
set latency_window   {320 380}
