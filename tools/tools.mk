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
# Grid analysis: OpenROAD's drop solver, from a DEF
# =============================================================================
# laypnr's own solver read 22.3 mV on VDD of r11's layout where the sign-off
# read 16.8 mV with the same powers, resistances and feed points; OpenROAD's
# read 16.82 mV, so it stands in for this step.
GRID_RUN       = openroad -no_splash -threads 2 -exit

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
