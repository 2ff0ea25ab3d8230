# -----------------------------------------------------------------------------
# settings.mk  The 24-entry derivative's make settings
# -----------------------------------------------------------------------------
# Release 1.2's trim of early clock leaves, as the edits of the functional ECO
# round. The first tree's earliest pin came at 353.2 ps, well inside the
# window (run r38), so the trim is off.
E24_CLOCK_TRIM = 0
