# -----------------------------------------------------------------------------
# tools.mk  Synthesis and layout tools of the flow
# -----------------------------------------------------------------------------

# =============================================================================
# Threads
# =============================================================================
THREADS       ?= 6

# =============================================================================
# Synthesis: gatesyn, with the script beside this file
# =============================================================================
SYNTH_TOOL     = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_VTS     ?= RVT LVT SLVT
SYNTH_RUN      = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# =============================================================================
# Layout: laypnr runs the OpenROAD scripts of flow/
# =============================================================================
PNR_TOOL       = laypnr
PNR_RUN        = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# =============================================================================
# Pictures: OpenROAD's viewer, from a DEF
# =============================================================================
VIEW_RUN       = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# =============================================================================
# Simulation: poppy runs the project's four-state simulations
# =============================================================================
SIM_TOOL       = poppy
SIM_RUN        = $(SIM_TOOL) sim

# =============================================================================
# Equivalence: eqcheck, from a job file written by the make rule
# =============================================================================
EQUIV_TOOL     = eqcheck
EQUIV_RUN      = $(EQUIV_TOOL) --config
