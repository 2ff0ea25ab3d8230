# -----------------------------------------------------------------------------
# cts.tcl  Clock tree and timing repair settings
# -----------------------------------------------------------------------------

# =============================================================================
# Trunk from the clock port to the root
# =============================================================================
# The trunk's buffers stand on the diagonal from the port at the southwest
# corner to the core's centre, the last of them the root. Their count sets the
# insertion delay, which the 320 to 380 ps window bounds.
set trunk_buffer     BUFx24_ASAP7_75t_L
set trunk_stages     3
set trunk_layers     M5-M7

# =============================================================================
# Tree
# =============================================================================
# LVT buffers keep the insertion inside the window without spending the SLVT
# budget of the loop.
set cts_root_buffer  BUFx24_ASAP7_75t_L
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_size     20
set cluster_diameter 50

# The tree builder spends skew on data paths up to this limit. At 20 ps it
# keeps none on purpose, so port registers and entry flops are clocked alike.
set max_skew         20

# Each SRAM gets a buffer of its own beside its clock pins, since its two
# clock pins load as much as 50 flops.
set sram_buffer      BUFx12_ASAP7_75t_L

# =============================================================================
# Insertion window at SS, in ps
# =============================================================================
set latency_window   {320 380}

# =============================================================================
# Repair, in ps
# =============================================================================
set setup_margin     10
set hold_margin      10

# =============================================================================
# Flush compare cone
# =============================================================================
set flush_ports      {flush_rob* flush_valid}
