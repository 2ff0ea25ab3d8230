# -----------------------------------------------------------------------------
# eco_checks.mk  Project checks on the throttle ECO's layout
# -----------------------------------------------------------------------------
# The checks read the ECO's built files under THROTTLE_BUILD and never start a
# flow stage, so THROTTLE_BUILD may also name the build folder of another
# checkout. Results always go under this checkout's build/throttle. Each check
# writes its lines to build/throttle/checks/<check>.txt, and throttle-checks
# runs them all, writes summary.txt and fails if any of them fails.
# THROTTLE_BREAK=1 gives every check its own bad input, and each must then
# fail.

THROTTLE_BUILD       ?= build/throttle
THROTTLE_FLOW         = $(THROTTLE_BUILD)/flow
THROTTLE_TREE         = $(THROTTLE_BUILD)/src/tree
THROTTLE_DEF          = $(THROTTLE_FLOW)/final/phlox_iq.def
THROTTLE_CHAINS       = $(THROTTLE_FLOW)/final/scan_chains.txt
THROTTLE_SYNTH        = $(THROTTLE_FLOW)/synth/phlox_iq.v
THROTTLE_BENCH        = $(addprefix $(THROTTLE_TREE)/,model/phlox_iq_model.sv tb/phlox_iq_env.sv tb/phlox_iq_tb.sv)
THROTTLE_SRAM         = $(THROTTLE_TREE)/model/fakeregfile_32x46.sv
THROTTLE_OUT          = build/throttle/checks
THROTTLE_NETLIST_OUT  = build/throttle/netlist_checks
THROTTLE_HANDOFF     ?= build/handoff
THROTTLE_REFERENCE   ?= build/handoff_1.0/phlox_iq.lef
THROTTLE_BREAK       ?= 0
RELEASE_FLOW         ?= build/flow
# The floorplan settings that the layout was made with; a part with an
# outline of its own names its copy's.
THROTTLE_SETTINGS    ?= flow/settings/floorplan.tcl

# New registers by instance pattern, clock and count: 3 limit bits and the
# stable bit on pclk, the synchroniser, capture, phase and throttle bits on clk
THROTTLE_SINKS        = u_control.u_throttle* clk 16 u_control.u_apb.throttle_* pclk 4

THROTTLE_CHECKS       = floorplan clocks slvt util scan xprop-rtl xprop-synth netlist lef

.PHONY: throttle-checks $(addprefix throttle-check-,$(THROTTLE_CHECKS))

# =============================================================================
# Inputs, or bad inputs under THROTTLE_BREAK=1
# =============================================================================
# Release 1.0's chain file lacks the new flops and its layout the new sinks.
# The cases hold a layout over the SLVT cap and one far below the utilization
# target.
ifeq ($(THROTTLE_BREAK),1)
THROTTLE_FLOORPLAN_CHAINS = $(RELEASE_FLOW)/stitch/scan_chains.txt
THROTTLE_WINDOW_LAYOUT    = -def $(RELEASE_FLOW)/final/phlox_iq.def -sdc constraints/func.sdc
THROTTLE_SLVT_DEF         = tests/cases/slvt_share_over.def
THROTTLE_UTIL_DEF         = tests/cases/utilization_sparse.def
THROTTLE_SCAN_CHAINS      = $(RELEASE_FLOW)/stitch/scan_chains.txt
THROTTLE_XPROP_BREAK      = 1
THROTTLE_LEF_BREAK        = -break pin
else
THROTTLE_FLOORPLAN_CHAINS = $(THROTTLE_CHAINS)
THROTTLE_WINDOW_LAYOUT    = -def $(THROTTLE_DEF) -sdc $(THROTTLE_TREE)/constraints/func.sdc
THROTTLE_SLVT_DEF         = $(THROTTLE_DEF)
THROTTLE_UTIL_DEF         = $(THROTTLE_DEF)
THROTTLE_SCAN_CHAINS      = $(THROTTLE_CHAINS)
THROTTLE_XPROP_BREAK      = 0
THROTTLE_LEF_BREAK        =
endif

# $(call throttle_log,check,command): the command's lines into the check's
# file, ended by PASS or FAIL and the run time.
throttle_log = mkdir -p $(THROTTLE_OUT); start=$$(date +%s); \
	{ $(2); } > $(THROTTLE_OUT)/$(1).txt 2>&1; status=$$?; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "$(1): $$verdict in $$(( $$(date +%s) - start )) s" >> $(THROTTLE_OUT)/$(1).txt; \
	cat $(THROTTLE_OUT)/$(1).txt; exit $$status

# =============================================================================
# Floorplan and scan targets on the final layout
# =============================================================================
throttle-check-floorplan:
	@$(call throttle_log,floorplan,tclsh tests/floorplan_check/floorplan_check.tcl -def $(THROTTLE_DEF) \
		-chains $(THROTTLE_FLOORPLAN_CHAINS) -settings $(THROTTLE_SETTINGS) -stage routed)

# =============================================================================
# Clock window at SS, with the new registers among the sinks
# =============================================================================
throttle-check-clocks:
	@$(call throttle_log,clocks,tclsh tests/clock_window/clock_window.tcl $(THROTTLE_WINDOW_LAYOUT) \
		-sinks '$(THROTTLE_SINKS)' -work $(THROTTLE_OUT)/clock_window)

# =============================================================================
# SLVT share and utilization
# =============================================================================
throttle-check-slvt:
	@$(call throttle_log,slvt,tclsh tests/slvt_share/slvt_share.tcl -def $(THROTTLE_SLVT_DEF))

throttle-check-util:
	@$(call throttle_log,util,tclsh tests/utilization/utilization.tcl -def $(THROTTLE_UTIL_DEF) \
		-settings $(THROTTLE_SETTINGS) -work $(THROTTLE_OUT)/utilization)

# =============================================================================
# Shift through every chain of the final layout netlist
# =============================================================================
throttle-check-scan:
	@$(call throttle_log,scan,env SIM_RUN='$(NETLIST_SIM_RUN)' tclsh tests/scan_shift/scan_shift.tcl \
		-def $(THROTTLE_DEF) -chains $(THROTTLE_SCAN_CHAINS) -work $(THROTTLE_OUT)/scan)

# =============================================================================
# Four-state run from X, on the patched RTL and its synthesized netlist
# =============================================================================
throttle-check-xprop-rtl:
	@$(call throttle_log,xprop-rtl,env SIM_RUN='$(NETLIST_SIM_RUN)' tclsh tests/xprop/xprop.tcl \
		-rtl $(THROTTLE_TREE)/rtl -sram $(THROTTLE_SRAM) -work $(THROTTLE_OUT)/xprop -break $(THROTTLE_XPROP_BREAK))

throttle-check-xprop-synth:
	@$(call throttle_log,xprop-synth,env SIM_RUN='$(NETLIST_SIM_RUN)' tclsh tests/xprop/xprop.tcl \
		-netlist $(THROTTLE_SYNTH) -sram $(THROTTLE_SRAM) -work $(THROTTLE_OUT)/xprop -break $(THROTTLE_XPROP_BREAK))

# =============================================================================
# Final-netlist checks with the patched bench and model
# =============================================================================
# The netlist checks read release 1.0's SRAM model, so the patched copy must
# equal it.
THROTTLE_SAME_SRAM = cmp -s model/fakeregfile_32x46.sv $(THROTTLE_SRAM) \
	|| { echo "netlist: $(THROTTLE_SRAM) differs from model/fakeregfile_32x46.sv or is missing"; false; }

throttle-check-netlist:
	@$(call throttle_log,netlist,$(THROTTLE_SAME_SRAM) && $(MAKE) --no-print-directory netlist-checks \
		NETLIST_FLOW=$(THROTTLE_FLOW) NETLIST_OUT=$(THROTTLE_NETLIST_OUT) NETLIST_CHAINS=$(THROTTLE_CHAINS) \
		NETLIST_BENCH='$(THROTTLE_BENCH)' NETLIST_BREAK=$(THROTTLE_BREAK))

# =============================================================================
# Hand-off abstract against release 1.0's
# =============================================================================
# A hand-off LEF older than the ECO's final layout is release 1.0's own.
THROTTLE_FRESH_LEF = test $(THROTTLE_HANDOFF)/phlox_iq.lef -nt $(THROTTLE_DEF) \
	|| { echo "lef: $(THROTTLE_HANDOFF)/phlox_iq.lef is missing or older than $(THROTTLE_DEF)"; false; }

throttle-check-lef:
	@$(call throttle_log,lef,$(THROTTLE_FRESH_LEF) && tclsh tests/handoff_lef/handoff_lef.tcl \
		-lef $(THROTTLE_HANDOFF)/phlox_iq.lef -reference $(THROTTLE_REFERENCE) $(THROTTLE_LEF_BREAK))

# =============================================================================
# All checks
# =============================================================================
# Each check runs even after another has failed, so that every miss is seen.
throttle-checks:
	@status=0; mkdir -p $(THROTTLE_OUT); rm -f $(THROTTLE_OUT)/summary.txt; \
	for check in $(THROTTLE_CHECKS); do \
		rm -f $(THROTTLE_OUT)/$$check.txt; \
		$(MAKE) --no-print-directory throttle-check-$$check || status=1; \
		grep -E "^$$check: (PASS|FAIL)" $(THROTTLE_OUT)/$$check.txt >> $(THROTTLE_OUT)/summary.txt \
			|| echo "$$check: FAIL, no result" >> $(THROTTLE_OUT)/summary.txt; \
	done; \
	echo "throttle checks of $(THROTTLE_DEF):"; \
	cat $(THROTTLE_OUT)/summary.txt; \
	exit $$status
