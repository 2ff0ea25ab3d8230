# -----------------------------------------------------------------------------
# route.tcl  Routing settings
# -----------------------------------------------------------------------------

# =============================================================================
# Global routing
# =============================================================================
# Share of each layer's tracks held back from global routing; M2 carries the
# cells' pin access and is eased most.
set layer_adjustment {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set congestion_iterations 30

# =============================================================================
# Detailed routing
# =============================================================================
set route_iterations 64

# =============================================================================
# Fill
# =============================================================================
# Rows take the filler of their neighbours' threshold flavour, so every
# flavour's filler and decap cells are offered.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
