# -----------------------------------------------------------------------------
# netlist.mk  Checks on the netlist of the final routed run
# -----------------------------------------------------------------------------
# The checks read a finished flow folder (NETLIST_FLOW) and never start a
# flow stage. Each writes its lines to NETLIST_OUT/<check>.txt, and
# netlist-checks runs them all, writes summary.txt and fails if any of them
# fails. NETLIST_BREAK=1 gives every check its own bad input, and each must
# then fail: the bench runs get a macro whose write enable is tied low, the
# shift a swapped pair of scan inputs, the four-state run an unknown valid.

include tools/netlist.mk

NETLIST_FLOW       ?= build/flow
NETLIST_OUT        ?= build/netlist_checks
NETLIST_FINAL_DEF   = $(NETLIST_FLOW)/final/phlox_iq.def
NETLIST_CHAINS      = $(NETLIST_FLOW)/stitch/scan_chains.txt
NETLIST_ROUTED      = $(NETLIST_OUT)/netlist/phlox_iq.v
NETLIST_BENCH       = model/phlox_iq_model.sv tb/phlox_iq_env.sv tb/phlox_iq_tb.sv
NETLIST_FAULT      ?= 3H
NETLIST_BREAK      ?= 0
NETLIST_LIMIT      ?= 1200
NETLIST_SCAN_LIMIT ?= 2400
NETLIST_CHECKS      = bist bist-clean workload scan xprop

.PHONY: netlist-checks netlist-export $(addprefix netlist-,$(NETLIST_CHECKS))

# $(call netlist_log,check,seconds,command): the command's lines into the
# check's file, ended by PASS or FAIL and the run time. A time-out fails.
netlist_log = mkdir -p $(NETLIST_OUT); start=$$(date +%s); \
	timeout $(2) $(3) > $(NETLIST_OUT)/$(1).txt 2>&1; status=$$?; \
	[ $$status -eq 124 ] && echo "time-out after $(2) s" >> $(NETLIST_OUT)/$(1).txt; \
	verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
	echo "$(1): $$verdict in $$(( $$(date +%s) - start )) s" >> $(NETLIST_OUT)/$(1).txt; \
	cat $(NETLIST_OUT)/$(1).txt; exit $$status

# =============================================================================
# Netlist of the final DEF
# =============================================================================
# Written on every call, because it takes seconds and a stale copy must never
# stand in for a missing layout.
netlist-export:
	@test -f $(NETLIST_FINAL_DEF) || { echo "netlist: $(NETLIST_FINAL_DEF) is missing"; exit 1; }
	@mkdir -p $(dir $(NETLIST_ROUTED))
	@rm -f $(NETLIST_ROUTED)
	NETLIST_DEF=$(NETLIST_FINAL_DEF) NETLIST_OUT=$(NETLIST_ROUTED) \
	$(NETLIST_PNR_RUN) scripts/export_netlist.tcl > $(dir $(NETLIST_ROUTED))log.txt 2>&1 \
		|| { tail -20 $(dir $(NETLIST_ROUTED))log.txt; exit 1; }
	@grep '^export netlist:' $(dir $(NETLIST_ROUTED))log.txt | cut -c1-80

# =============================================================================
# Bench runs: BIST with a fault, BIST without one, the workload
# =============================================================================
NETLIST_BENCH_RUN = env NETLIST_SIM_RUN='$(NETLIST_SIM_RUN)' tclsh tests/netlist_checks/netlist_bench.tcl \
	-netlist $(NETLIST_ROUTED) -bench '$(NETLIST_BENCH)' -break $(NETLIST_BREAK)

netlist-bist: netlist-export
	@$(call netlist_log,bist,$(NETLIST_LIMIT),$(NETLIST_BENCH_RUN) -test bist -fault $(NETLIST_FAULT) -work $(NETLIST_OUT)/bist)

netlist-bist-clean: netlist-export
	@$(call netlist_log,bist-clean,$(NETLIST_LIMIT),$(NETLIST_BENCH_RUN) -test bist -work $(NETLIST_OUT)/bist_clean)

netlist-workload: netlist-export
	@$(call netlist_log,workload,$(NETLIST_LIMIT),$(NETLIST_BENCH_RUN) -test workload -work $(NETLIST_OUT)/workload)

# =============================================================================
# Shift through every chain, from the final DEF and the stitched chain table
# =============================================================================
netlist-scan:
	@$(call netlist_log,scan,$(NETLIST_SCAN_LIMIT),env SIM_RUN='$(NETLIST_SIM_RUN)' tclsh tests/scan_shift/scan_shift.tcl -def $(NETLIST_FINAL_DEF) \
		-chains $(NETLIST_CHAINS) -work $(NETLIST_OUT)/scan $(if $(filter 1,$(NETLIST_BREAK)),-break))

# =============================================================================
# Four-state run from X
# =============================================================================
netlist-xprop: netlist-export
	@$(call netlist_log,xprop,$(NETLIST_LIMIT),env SIM_RUN='$(NETLIST_SIM_RUN)' tclsh tests/xprop/xprop.tcl \
		-netlist $(NETLIST_ROUTED) -work $(NETLIST_OUT)/xprop -break $(NETLIST_BREAK))

# =============================================================================
# All checks
# =============================================================================
# Each check runs even after another has failed, so that every miss is seen.
# A check that leaves no lines, as when the netlist can't be written, counts
# as failed.
netlist-checks:
	@status=0; mkdir -p $(NETLIST_OUT); rm -f $(NETLIST_OUT)/summary.txt; \
	for check in $(NETLIST_CHECKS); do \
		rm -f $(NETLIST_OUT)/$$check.txt; \
		$(MAKE) --no-print-directory netlist-$$check || status=1; \
		[ -s $(NETLIST_OUT)/$$check.txt ] || echo "$$check: FAIL, no result" > $(NETLIST_OUT)/$$check.txt; \
		cat $(NETLIST_OUT)/$$check.txt >> $(NETLIST_OUT)/summary.txt; \
	done; \
	echo "netlist checks of $(NETLIST_FINAL_DEF):"; \
	grep -E '^[a-z-]+: (PASS|FAIL)' $(NETLIST_OUT)/summary.txt; \
	exit $$status
