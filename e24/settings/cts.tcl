# -----------------------------------------------------------------------------
# cts.tcl  The 24-entry derivative's clock tree settings
# -----------------------------------------------------------------------------
# Appended to release 1.0's clock tree settings. The trunk still runs on the
# diagonal from the southwest port to the core's centre, which the flow takes
# from the outline, so it is about 7% longer here. With 17% more sinks the
# latest pin was expected near 373 ps against the window's 380, and the first
# tree, with release 1.0's values, reached 353.2 to 374.5 ps after routing
# (run r38), so the values stand for this die. Release 1.2's trim of early
# leaves is in e24/settings.mk.

# =============================================================================
# Trunk and tree
# =============================================================================
set trunk_stages     3
set cluster_size     20
set cluster_diameter 50
set max_skew         20

# =============================================================================
# Insertion window at SS, in ps
# =============================================================================
set latency_window   {320 380}
