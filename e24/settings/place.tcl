# -----------------------------------------------------------------------------
# place.tcl  The 24-entry derivative's threshold plan and repair settings
# -----------------------------------------------------------------------------
# Appended to release 1.0's placement settings, whose values stand unless set
# here. The derivative starts from the threshold plan and repair settings that
# closed release 1.2's 800 ps loop, since its loop at 24 entries is expected
# at about 750 ps of logic against 847 ps.

# =============================================================================
# Threshold plan
# =============================================================================
# The plan's cone starts at every register class that missed at 800 ps, not
# only at the loop registers, so the fast bus, the ready table's set logic,
# the flush compare and the credit counters rank for SLVT by slack with the
# loop.
set slvt_registers {
    u_queue*.fast_ready* u_queue*.slow_ready* u_queue*.late* u_queue*.fast_early*
    u_queue*.younger* u_queue*.credit_count* u_queue*.iss_valid*
    u_dispatch.u_ready_table.recent_valid* u_dispatch.slot_equal* u_dispatch.slot_fast_bypass*
    u_dispatch.slot_slow_bypass* u_dispatch.slot_kill* u_south.train_valid* u_wakeup.divide_busy*
}

# =============================================================================
# Repair
# =============================================================================
set repair_setup_options {}

# High-effort setup repair would take out the buffers that the placement stage
# puts on the scan ports; they are held, as in release 1.2.
set keep_scan_port_buffers 1

# =============================================================================
# Session settings of the layout tool
# =============================================================================
# Release 1.2's: the same effort in every stage.
set stage_hook tools/grade_1g25_hook.tcl
