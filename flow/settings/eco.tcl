# -----------------------------------------------------------------------------
# eco.tcl  Settings of the functional ECO stages
# -----------------------------------------------------------------------------

# =============================================================================
# Queue enable gate
# =============================================================================
# The gate sits on the path from the enable synchronizer to the eligible
# flops, which has most of a cycle; the inverter feeds it from a flop.
set enable_gate       OR2x2_ASAP7_75t_L
set throttle_inverter INVx1_ASAP7_75t_R

# =============================================================================
# Scan links
# =============================================================================
# A new scan link adds up to about 140 um of wire to the flop that feeds it,
# worth some 40 ps at SS, so only flops with this much setup slack at their
# outputs may feed one.
set link_slack        150
