# -----------------------------------------------------------------------------
# netlist.mk  Layout and simulator commands of the netlist checks
# -----------------------------------------------------------------------------

NETLIST_THREADS ?= 4

# =============================================================================
# Netlist writer: laypnr reads the final DEF
# =============================================================================
NETLIST_PNR_RUN  = $(PNR_TOOL) -threads $(NETLIST_THREADS) -no_splash -exit

# =============================================================================
# Gate-level bench and four-state runs: poppy
# =============================================================================
NETLIST_SIM_RUN  = $(SIM_TOOL) sim --threads $(NETLIST_THREADS)
