# -----------------------------------------------------------------------------
# checks.mk  Project checks of targets outside sign-off
# -----------------------------------------------------------------------------
# Each check finds its inputs under build/flow and writes under build/checks.
# The checks target runs those whose inputs are built when make starts, so
# run it after the layout targets rather than beside them.

CHECKS_OUT    = build/checks
CHECK_FINAL   = build/flow/final/phlox_iq.def
CHECK_ROUTE   = build/flow/route/phlox_iq.def
CHECK_CTS     = build/flow/cts/phlox_iq.def
CHECK_PLACE   = build/flow/place/phlox_iq.def
CHECK_NETLIST = build/flow/synth/phlox_iq.v
IR_LABEL     ?=
# The hand-off views of release 1.1, or with HANDOFF_RELEASE=1.0 those of
# release 1.0, with the constraints that each was written from
CHECK_HANDOFF = $(if $(filter 1.0,$(HANDOFF_RELEASE)),build/handoff_1.0,build/handoff)
CHECK_HANDOFF_SDC = $(if $(filter 1.0,$(HANDOFF_RELEASE)),constraints,build/throttle/src/tree/constraints)

.PHONY: checks check-clocks check-slvt check-util util-report ir-maps check-xprop \
	check-handoff check-handoff-sdc check-handoff-lef port-timing

# =============================================================================
# Clock arrival window at SS
# =============================================================================
check-clocks:
	tclsh tests/clock_window/clock_window.tcl -work $(CHECKS_OUT)/clock_window

# =============================================================================
# SLVT share, from the latest layout or else the synthesized netlist
# =============================================================================
check-slvt:
	@if [ -n "$(wildcard $(CHECK_FINAL) $(CHECK_ROUTE) $(CHECK_CTS) $(CHECK_PLACE))" ]; then \
		tclsh tests/slvt_share/slvt_share.tcl; \
	else \
		tclsh tests/slvt_share/slvt_share.tcl -netlist $(CHECK_NETLIST); \
	fi

# =============================================================================
# Utilization of the routed design, and region density of the placed one
# =============================================================================
# The final layout when it exists, else the routed one
CHECK_ROUTED  = $(or $(wildcard $(CHECK_FINAL)),$(CHECK_ROUTE))

check-util:
	tclsh tests/utilization/utilization.tcl -def $(CHECK_ROUTED) -work $(CHECKS_OUT)/utilization

util-report:
	tclsh tests/utilization/utilization.tcl -def $(CHECK_PLACE) -work $(CHECKS_OUT)/utilization_placed -report 1

# =============================================================================
# IR maps of the last sign-off run (IR_LABEL=before names the set)
# =============================================================================
ir-maps:
	python3 tests/ir_maps/ir_maps.py --out $(CHECKS_OUT)/ir_maps $(if $(IR_LABEL),--label $(IR_LABEL))

# =============================================================================
# Four-state run from X, on the RTL and the synthesized netlist
# =============================================================================
check-xprop:
	SIM_RUN='$(SIM_RUN)' tclsh tests/xprop/xprop.tcl -work $(CHECKS_OUT)/xprop
	@if [ -f $(CHECK_NETLIST) ]; then \
		echo "SIM_RUN='$(SIM_RUN)' tclsh tests/xprop/xprop.tcl -netlist $(CHECK_NETLIST) -work $(CHECKS_OUT)/xprop"; \
		SIM_RUN='$(SIM_RUN)' tclsh tests/xprop/xprop.tcl -netlist $(CHECK_NETLIST) -work $(CHECKS_OUT)/xprop; \
	fi

# =============================================================================
# Hand-off constraints and abstract
# =============================================================================
# HANDOFF_SDC_BREAK=drop, source or unmatched, and HANDOFF_LEF_BREAK=outside,
# give the checks their bad inputs.
HANDOFF_SDC_BREAK ?=
HANDOFF_LEF_BREAK ?=

check-handoff-sdc:
	PNR_RUN='$(PNR_RUN)' tclsh tests/handoff_sdc/handoff_sdc.tcl -handoff $(CHECK_HANDOFF) \
		-constraints $(CHECK_HANDOFF_SDC) -work $(CHECKS_OUT)/handoff_sdc $(if $(HANDOFF_SDC_BREAK),-break $(HANDOFF_SDC_BREAK))

check-handoff-lef:
	tclsh tests/handoff_lef/handoff_lef.tcl -lef $(CHECK_HANDOFF)/phlox_iq.lef $(if $(HANDOFF_LEF_BREAK),-break $(HANDOFF_LEF_BREAK))

check-handoff: check-handoff-lef check-handoff-sdc

# Port timing table of the integration notes, from the SS model and the mean
# clock arrivals that its session printed
CHECK_ARRIVAL = $$(sed -n 's/^mean arrival of $(1) at slow: \(.*\) ps$$/\1/p' $(CHECK_HANDOFF)/log_slow.txt)

port-timing:
	python3 scripts/port_timing.py $(CHECK_HANDOFF)/phlox_iq.slow.lib \
		--clk-arrival "$(call CHECK_ARRIVAL,clk)" --pclk-arrival "$(call CHECK_ARRIVAL,pclk)"

# =============================================================================
# All that applies to what is built
# =============================================================================
CHECKS_BUILT  = check-xprop
CHECKS_BUILT += $(if $(wildcard $(CHECK_NETLIST) $(CHECK_PLACE) $(CHECK_CTS) $(CHECK_ROUTE) $(CHECK_FINAL)),check-slvt)
CHECKS_BUILT += $(if $(wildcard $(CHECK_CTS) $(CHECK_ROUTE) $(CHECK_FINAL)),check-clocks)
CHECKS_BUILT += $(if $(wildcard $(CHECK_ROUTE) $(CHECK_FINAL)),check-util,$(if $(wildcard $(CHECK_PLACE)),util-report))
CHECKS_BUILT += $(if $(wildcard build/signoff*/ir/VDD.voltage.csv build/signoff*/*/ir/VDD.voltage.csv),ir-maps)
CHECKS_BUILT += $(if $(wildcard $(CHECK_HANDOFF)/phlox_iq.lef),check-handoff-lef)
CHECKS_BUILT += $(if $(wildcard $(CHECK_HANDOFF)/func.sdc $(CHECK_HANDOFF)/shift.sdc),check-handoff-sdc)

checks: $(CHECKS_BUILT)
