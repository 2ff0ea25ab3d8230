# -----------------------------------------------------------------------------
# place.tcl  Threshold plan and placement settings
# -----------------------------------------------------------------------------

# =============================================================================
# Threshold plan
# =============================================================================
# The wakeup and select loop ends at each entry's fast ready flop. Its fan-in
# cone back to registers (select, tag multiplexer, bus buffers, comparators
# and ready update) goes to SLVT, most critical first, up to the budget. The
# rest of the cap is left to the cells that synthesis and repair make SLVT on
# the flush and counter paths.
set loop_register   {fast_ready*}
set slvt_budget     0.22
set slvt_cap        0.32

# =============================================================================
# Port buffers
# =============================================================================
set port_buffer     BUFx4_ASAP7_75t_R

# =============================================================================
# Global placement
# =============================================================================
set place_density   0.68
set timing_driven   1

# =============================================================================
# Repair after placement, in ps
# =============================================================================
set place_setup_margin 20

# =============================================================================
# Reports
# =============================================================================
set loop_sources    {u_queue0 u_queue4}
set loop_targets    {u_queue5 u_queue7}
set path_count      10
