# -----------------------------------------------------------------------------
# signoff.mk  Equivalence, early and full sign-off runs
# -----------------------------------------------------------------------------
# These targets read what the flow has built and never start a flow stage, so
# that CI can call them after the stage it ran.

include tools/equiv.mk

.PHONY: equiv early logic gatesim signoff check-scan

SIGNOFF_TOP      = phlox_iq
SIGNOFF_CONFIG   = signoff/$(SIGNOFF_TOP).toml
SIGNOFF_THREADS ?= 4
SIGNOFF_RUN      = signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
SIGNOFF_LIB_DIR  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_MACRO    = $(SIGNOFF_LIB_DIR)/fakeregfile_32x46.lib

# Netlist and layouts of the flow, in stage order: the last that exists is
# checked.
SIGNOFF_SYNTH    = build/flow/synth/$(SIGNOFF_TOP).v
SIGNOFF_PLACED   = build/flow/place/$(SIGNOFF_TOP).def
SIGNOFF_LAYOUTS  = $(SIGNOFF_PLACED) build/flow/route/$(SIGNOFF_TOP).def build/flow/eco_shift/$(SIGNOFF_TOP).def build/flow/final/$(SIGNOFF_TOP).def
SIGNOFF_LAST     = $(lastword $(wildcard $(SIGNOFF_LAYOUTS)))

# =============================================================================
# Equivalence of the last layout netlist with the RTL
# =============================================================================
# The claim is proved in two legs that must both pass: the RTL against the
# synthesized netlist, then that netlist against the layout's, register by
# register. Scan is held off and scan_out, which the RTL ties low, is left out
# of every design. The lockup latch output is cut loose in the layout copy
# and added as an unread input to the synthesized one.
EQUIV_DIR       = build/equiv
EQUIV_RTL       = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQUIV_CLOCKS    = clk pclk
EQUIV_RESETS    = rst_n=0 presetn=0
EQUIV_HOLD      = 4
EQUIV_CONSTANTS = scan_en=0
EQUIV_REMOVED   = scan_out
EQUIV_CUT       = scan_lockup_q
EQUIV_PARAMS    = ENTRIES=$(or $(ENTRIES),20)
EQUIV_LIBRARIES = $(sort $(wildcard $(SIGNOFF_LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) $(SIGNOFF_MACRO)
EQUIV_REF_LIBS  = $(wildcard $(SIGNOFF_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib) $(SIGNOFF_MACRO)
EQUIV_RTL_DIR   = $(EQUIV_DIR)/rtl
EQUIV_PNR_DIR   = $(EQUIV_DIR)/layout

# $(call equiv_netlist,layout or netlist,output,more settings)
equiv_netlist = NETLIST_DEF=$(1) NETLIST_OUT=$(2) NETLIST_DROP_PORTS='$(addsuffix *,$(EQUIV_REMOVED))' $(3) \
	$(PNR_RUN) scripts/export_netlist.tcl > $(dir $(2))log.txt 2>&1 || { tail -20 $(dir $(2))log.txt; exit 1; }

equiv:
	@test -n "$(SIGNOFF_LAST)" || { echo "equiv: no layout DEF under build/flow"; exit 1; }
	@test -f $(SIGNOFF_SYNTH) || { echo "equiv: $(SIGNOFF_SYNTH) is missing"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_RTL_DIR)/ref $(EQUIV_RTL_DIR)/net $(EQUIV_PNR_DIR)/synth $(EQUIV_PNR_DIR)/net

	@echo "equiv: $(SIGNOFF_SYNTH) against the RTL"
	$(call equiv_reference,$(SIGNOFF_TOP),$(EQUIV_RTL_DIR)/ref/$(SIGNOFF_TOP).v,$(EQUIV_REMOVED),$(EQUIV_REF_LIBS),$(EQUIV_PARAMS),$(EQUIV_RTL)) \
		> $(EQUIV_RTL_DIR)/ref/log.txt 2>&1 || { tail -20 $(EQUIV_RTL_DIR)/ref/log.txt; exit 1; }
	$(call equiv_netlist,$(SIGNOFF_SYNTH),$(EQUIV_RTL_DIR)/net/$(SIGNOFF_TOP).v)
	$(call equiv_job,$(SIGNOFF_TOP),$(EQUIV_LIBRARIES),$(EQUIV_CLOCKS),$(EQUIV_RESETS),$(EQUIV_HOLD),$(EQUIV_CONSTANTS),$(EQUIV_RTL_DIR)/job.yaml)
	$(call equiv_check,$(EQUIV_RTL_DIR),synthesized netlist against the RTL)

	@echo "equiv: $(SIGNOFF_LAST) against $(SIGNOFF_SYNTH)"
	$(call equiv_netlist,$(SIGNOFF_SYNTH),$(EQUIV_PNR_DIR)/synth/$(SIGNOFF_TOP).v,NETLIST_ADD_INPUTS='$(EQUIV_CUT)')
	$(call equiv_netlist,$(SIGNOFF_LAST),$(EQUIV_PNR_DIR)/net/$(SIGNOFF_TOP).v,NETLIST_FREE_NETS='$(EQUIV_CUT)')
	$(call equiv_layout_job,$(SIGNOFF_TOP),$(EQUIV_LIBRARIES),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),$(EQUIV_PNR_DIR)/job.yaml)
	$(call equiv_check,$(EQUIV_PNR_DIR),layout netlist against the synthesized netlist)

# =============================================================================
# Sign-off runs
# =============================================================================
# Constraints and taps of the placed design
early:
	@test -f $(SIGNOFF_PLACED) || { echo "early: $(SIGNOFF_PLACED) is missing"; exit 1; }
	$(SIGNOFF_RUN) --early $(SIGNOFF_PLACED) --out build/signoff_early

# Crossings and structure of the synthesized netlist, before any layout. The
# logic checks read files.def, so the netlist is written as an unplaced DEF.
SIGNOFF_SYNTH_DEF = build/signoff_netlist/$(SIGNOFF_TOP).def

logic:
	@test -f $(SIGNOFF_SYNTH) || { echo "logic: $(SIGNOFF_SYNTH) is missing"; exit 1; }
	mkdir -p $(dir $(SIGNOFF_SYNTH_DEF))
	NETLIST_IN=$(SIGNOFF_SYNTH) NETLIST_DEF=$(SIGNOFF_SYNTH_DEF) \
	$(PNR_RUN) scripts/netlist_def.tcl > $(dir $(SIGNOFF_SYNTH_DEF))log.txt 2>&1 \
		|| { tail -20 $(dir $(SIGNOFF_SYNTH_DEF))log.txt; exit 1; }
	$(SIGNOFF_RUN) --only crossings,structure,size,equiv,rtl --out build/signoff_logic \
		-D layout=$(SIGNOFF_SYNTH_DEF)

gatesim:
	$(SIGNOFF_RUN) --only gatesim --out build/signoff_gatesim

# The whole run takes about 36 GB: run nothing else beside it.
# From a clean checkout: the layout to GDS, the equivalence proofs, the whole
# sign-off run, and the project's own checks, which go on after a failing
# run so that every miss is seen. The target fails if any of them fails.
# SIGNOFF_FLAGS=--release judges the release bars, or --record writes the
# figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) final
	$(MAKE) equiv
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) --out build/signoff/$(SIGNOFF_TOP) || status=1; \
	$(MAKE) -k checks ir-maps netlist-checks || status=1; \
	exit $$status

# Shift through every chain of the final layout netlist
check-scan:
	SIM_RUN='$(SIM_RUN)' tclsh tests/scan_shift/scan_shift.tcl -def build/flow/final/$(SIGNOFF_TOP).def \
		-chains build/flow/stitch/scan_chains.txt
