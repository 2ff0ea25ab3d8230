# -----------------------------------------------------------------------------
# e24.mk  The 24-entry derivative, laid out anew
# -----------------------------------------------------------------------------
# The derivative is release 1.1's function with ENTRIES = 24, synthesized and
# laid out at 847 ps in an outline of its own. Releases 1.0 to 1.2 keep their
# sources and scripts as they are: the derivative runs the project's own
# flow, checks and view step in a copy under build/e24/src/tree, made from the
# committed files, release 1.1's patches in eco/, the derivative's patches in
# e24/ and its settings in e24/settings, each of which is appended to the
# release settings file of the same name and so overrides it. The copy's
# build folder is build/e24, so its layout stands in build/e24/flow.
#
# Every variable here starts with E24, so that no released build reads one.
# The entry count reaches the copy's make only, on its command line, and from
# there synthesis and equivalence.

# The delivered layout is the derivative's, so a plain make builds it.
.DEFAULT_GOAL  := e24-final

E24            = e24
E24_ENTRIES    = 24
E24_DIR        = build/$(E24)
E24_SRC        = $(E24_DIR)/src
E24_TREE       = $(E24_SRC)/tree
E24_FLOW       = $(E24_DIR)/flow
E24_CONFIG     = signoff/phlox_iq_e24.toml
E24_PATCHES    = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard $(E24)/*.patch))
E24_SETTINGS   = $(sort $(wildcard $(E24)/settings/*.tcl))
E24_STAGES     = $(sort $(wildcard $(E24)/flow/*.tcl))
# The copy holds the sources, the flow and the checks, without the make files
# of the later parts, so that the copy cannot start a copy of its own.
E24_COPY       = Makefile tools flow scripts tests rtl tb model constraints design.json signoff
E24_OWN_MK     = mk/$(E24).mk mk/grade_1g25.mk
# Release 1.2's clock trim of early leaves, available to the derivative as the
# edits of its functional ECO round (E24_CLOCK_TRIM = 1 in e24/settings.mk).
-include $(E24)/settings.mk
E24_CLOCK_TRIM ?= 0
E24_TRIM_STAGE = grade_1g25/flow/grade_clock_trim.tcl
E24_MAKE       = $(MAKE) --no-print-directory -C $(E24_TREE) ENTRIES=$(E24_ENTRIES) \
	$(if $(filter 1,$(E24_CLOCK_TRIM)),ECO_EDITS=flow/$(notdir $(E24_TRIM_STAGE)))

.PHONY: e24-src e24-crossing-cases e24-synth e24-floorplan e24-place e24-cts e24-route e24-final e24-equiv e24-equiv-route \
	e24-check-entries e24-bumps e24-check-bumps e24-handoff e24-check-handoff-lef e24-port-timing e24-checks e24-bench \
	e24-early e24-signoff

# =============================================================================
# The copy
# =============================================================================
E24_SOURCES = $(sort $(shell find $(filter-out design.json Makefile,$(E24_COPY)) -type f 2>/dev/null)) \
	design.json Makefile $(filter-out $(E24_OWN_MK),$(wildcard mk/*.mk))

$(E24_SRC)/inputs.sha: $(E24_SOURCES) $(E24_PATCHES) $(E24_SETTINGS) $(E24_STAGES) $(E24_TRIM_STAGE) \
		scripts/eco_design.py FORCE
	$(call stamp,CLOCK_TRIM=$(E24_CLOCK_TRIM))

# The copy is first made in full under next/ and then synchronized into the
# tree by content, so a file whose content stays is not touched, and a run
# that reads the tree meanwhile sees each file whole.
$(E24_SRC)/design.json: $(E24_SRC)/inputs.sha
	@test -n "$(wildcard $(E24)/*.patch)" || { echo "$(E24): no patch in $(E24)/"; exit 1; }
	rm -rf $(E24_SRC)/next
	mkdir -p $(E24_SRC)/next/mk $(E24_TREE)
	cp -r $(E24_COPY) $(E24_SRC)/next/
	cp $(filter-out $(E24_OWN_MK),$(wildcard mk/*.mk)) $(E24_SRC)/next/mk/
	for patch in $(E24_PATCHES); do \
		patch -d $(E24_SRC)/next -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	for file in $(E24_SETTINGS); do \
		target=$(E24_SRC)/next/flow/settings/$$(basename $$file); \
		test -f $$target || { echo "$(E24): $$file has no release settings file to override"; exit 1; }; \
		{ echo; echo "# --- $(E24): the derivative's settings, from $$file"; cat $$file; } >> $$target; \
	done
	$(if $(E24_STAGES),cp $(E24_STAGES) $(E24_SRC)/next/flow/)
	$(if $(filter 1,$(E24_CLOCK_TRIM)),cp $(E24_TRIM_STAGE) $(E24_SRC)/next/flow/)
	rsync -rc --delete --exclude /build $(E24_SRC)/next/ $(E24_TREE)/
	ln -sfn ../.. $(E24_TREE)/build
	rm -rf $(E24_SRC)/next
	python3 scripts/eco_design.py $(E24_TREE)/design.json $(E24_TREE) > $@.new && mv $@.new $@

# The derivative's pins keep release 1.0's edges, layers and order, spread
# over the new outline, so release 1.0's floorplan is built first.
E24_PINS = build/flow/floorplan/phlox_iq.odb

e24-src: $(E24_SRC)/design.json

# =============================================================================
# Layout, in the copy
# =============================================================================
e24-synth: e24-src
	$(E24_MAKE) synth
	@$(MAKE) --no-print-directory e24-check-entries

e24-floorplan: e24-src $(E24_PINS)
	$(E24_MAKE) floorplan

e24-place: e24-src $(E24_PINS)
	$(E24_MAKE) place

e24-cts: e24-src $(E24_PINS)
	$(E24_MAKE) cts

e24-route: e24-src $(E24_PINS)
	$(E24_MAKE) route

e24-final: e24-src $(E24_PINS)
	$(E24_MAKE) final

# Equivalence of the derivative's netlists with release 1.1's patched RTL,
# both elaborated at 24 entries
e24-equiv: e24-final
	$(E24_MAKE) equiv

# The same proof on the last routed stage, for CI, which stops before the GDS
e24-equiv-route: e24-route
	$(E24_MAKE) equiv

# =============================================================================
# Entries of the synthesized netlist
# =============================================================================
# The copy's make file keeps ENTRIES ?= 20, so a derivative synthesized
# without the count on its command line would hold 20 entries a queue and
# still pass equivalence at 20. This check fails unless each queue holds 24
# (192 fast_ready flops). E24_ENTRY_NETLIST names another netlist to check.
E24_ENTRY_NETLIST ?= $(E24_FLOW)/synth/phlox_iq.v

e24-check-entries:
	python3 scripts/entry_check.py $(E24_ENTRY_NETLIST) $(E24_ENTRIES)

# =============================================================================
# Bump model
# =============================================================================
# The derivative's own bump model, generated by the project's script in the
# copy (so with the derivative's grid settings) from its routed DEF, and
# committed as e24/bumps.toml. e24-check-bumps fails when the committed model
# differs from the one that the layout gives now.
E24_BUMP_DEF ?= $(E24_FLOW)/final/phlox_iq.def

e24-bumps: e24-src
	tclsh $(E24_TREE)/scripts/bump_sources.tcl $(E24_BUMP_DEF) > $(E24)/bumps.toml.new
	mv $(E24)/bumps.toml.new $(E24)/bumps.toml

e24-check-bumps: e24-src
	@mkdir -p $(E24_DIR)/checks
	tclsh $(E24_TREE)/scripts/bump_sources.tcl $(E24_BUMP_DEF) > $(E24_DIR)/checks/bumps.toml
	@cmp -s $(E24_DIR)/checks/bumps.toml $(E24)/bumps.toml \
		&& echo "bump model: PASS, $(E24)/bumps.toml equals the model of $(E24_BUMP_DEF)" \
		|| { diff $(E24)/bumps.toml $(E24_DIR)/checks/bumps.toml | head; echo "bump model: FAIL, $(E24)/bumps.toml differs from $(E24_BUMP_DEF)'s"; exit 1; }

# =============================================================================
# Hand-off views and project checks
# =============================================================================
# The copy writes its views as its own release (the branch of release 1.0 in
# its Makefile, which reads the copy's layout and constraints), into
# build/e24/handoff_1.0; build/handoff_1.5 links to them.
e24-handoff: e24-final
	$(E24_MAKE) handoff HANDOFF_RELEASE=1.0
	ln -sfn $(E24)/handoff_1.0 build/handoff_1.5

# The derivative's abstract against the pins of its routed DEF, shape for
# shape, and its pins' edges and order against release 1.0's floorplan DEF,
# from which they were placed. E24_LEF_BREAK=defpin or order passes a bad
# input, and the check must then fail.
e24-check-handoff-lef:
	tclsh tests/handoff_lef/handoff_lef.tcl -lef $(E24_DIR)/handoff_1.0/phlox_iq.lef -def $(E24_FLOW)/final/phlox_iq.def \
		-order $(E24_PINS:.odb=.def) $(if $(E24_LEF_BREAK),-break $(E24_LEF_BREAK))

# The port timing tables of the derivative's SS and FF models, at 847 ps and
# release 1.0's budgets, each with the mean clock arrivals that its model's
# session printed
E24_BUDGETS  = 340,465,425,340,380,425
E24_ARRIVAL  = $$(sed -n 's/^mean arrival of $(1) at $(2): \(.*\) ps$$/\1/p' $(E24_DIR)/handoff_1.0/log_$(2).txt)
E24_PORT_TIMING = python3 scripts/port_timing.py $(E24_DIR)/handoff_1.0/phlox_iq.$(1).lib --corner $(2) \
	--clk-arrival "$(call E24_ARRIVAL,clk,$(1))" --pclk-arrival "$(call E24_ARRIVAL,pclk,$(1))" \
	--clk-period 847 --budgets $(E24_BUDGETS)

e24-port-timing:
	@$(call E24_PORT_TIMING,slow,SS)
	@echo
	@$(call E24_PORT_TIMING,fast,FF)

# The throttle ECO's checks, pointed at the derivative's layout, copy and
# settings: floorplan and scan against the derivative's outline, clock window
# with the throttle's registers among the sinks, SLVT share, utilization,
# shift through every chain, four-state runs and the final-netlist checks.
# The abstract is the derivative's own, so it is checked against its routed
# DEF and release 1.0's pin order (above) instead of against release 1.0's
# abstract. The hand-off constraints are checked in the copy. With
# THROTTLE_BREAK=1 the bad inputs are release 1.0's chain file and layout.
E24_CHECKS     = floorplan clocks slvt util scan xprop-rtl xprop-synth netlist
E24_CHECK_VARS = THROTTLE_BUILD=$(E24_DIR) THROTTLE_OUT=$(E24_DIR)/checks \
	THROTTLE_NETLIST_OUT=$(E24_DIR)/netlist_checks THROTTLE_CHAINS=$(E24_FLOW)/stitch/scan_chains.txt \
	THROTTLE_SETTINGS=$(E24_TREE)/flow/settings/floorplan.tcl THROTTLE_CHECKS='$(E24_CHECKS)'

e24-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k throttle-checks $(E24_CHECK_VARS) || status=1; \
	$(MAKE) --no-print-directory e24-check-entries || status=1; \
	$(MAKE) --no-print-directory e24-check-bumps || status=1; \
	$(MAKE) --no-print-directory e24-check-handoff-lef || status=1; \
	$(E24_MAKE) check-handoff-sdc HANDOFF_RELEASE=1.0 || status=1; \
	exit $$status

# =============================================================================
# Crossing cases
# =============================================================================
# The bench's cases of the APB crossings and of the APB reset's response pass
# on the derivative's copy. With the response patch taken back out (release
# 1.4's RTL) the apb_reset run must fail on the response case, and with the
# crossing patch taken out as well (release 1.3's RTL) each run must fail on
# its own case.
E24_RELEASE14 = $(E24_DIR)/release_1.4
E24_UNMENDED  = $(E24_DIR)/unmended
E24_CASES_1_3 = apb {ERROR clear pair} bist {BIST start pair} apb_reset {APB reset alone} \
	core_reset {APB reset in core reset} apb_reset {APB reset response}

e24-crossing-cases: e24-src
	rm -rf $(E24_RELEASE14) $(E24_UNMENDED)
	mkdir -p $(E24_RELEASE14)
	rsync -a --exclude /build $(E24_TREE)/ $(E24_RELEASE14)/
	patch -d $(E24_RELEASE14) -R -p1 -s --no-backup-if-mismatch < $(E24)/05_apb_reset_response_rtl.patch
	rsync -a $(E24_RELEASE14)/ $(E24_UNMENDED)/
	patch -d $(E24_UNMENDED) -R -p1 -s --no-backup-if-mismatch < $(E24)/02_crossings_rtl.patch
	SIM_RUN='$(SIM_RUN)' tclsh tests/crossing_cases/crossing_cases.tcl -tree $(E24_TREE) -expect pass \
		-work $(E24_DIR)/crossing_cases/mended
	SIM_RUN='$(SIM_RUN)' tclsh tests/crossing_cases/crossing_cases.tcl -tree $(E24_RELEASE14) -expect fail \
		-cases 'apb_reset {APB reset response}' -work $(E24_DIR)/crossing_cases/release_1.4
	SIM_RUN='$(SIM_RUN)' tclsh tests/crossing_cases/crossing_cases.tcl -tree $(E24_UNMENDED) -expect fail \
		-cases '$(E24_CASES_1_3)' -work $(E24_DIR)/crossing_cases/unmended

# =============================================================================
# Function and sign-off
# =============================================================================
e24-bench: e24-src
	signoff run $(E24_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
		--out $(E24_DIR)/signoff_function

# Constraints and taps of the placed design
e24-early: e24-place
	signoff run $(E24_CONFIG) -j $(SIGNOFF_THREADS) --early $(E24_FLOW)/place/phlox_iq.def \
		--out $(E24_DIR)/signoff_early

# From a clean checkout: release 1.0's floorplan, whose pins the derivative's
# keep in order; the derivative's copy and layout to GDS; both equivalence
# legs at 24 entries; the whole sign-off run of the derivative's
# configuration; its hand-off views and port timing table; and the project's
# checks on its layout. Like make signoff it takes about 36 GB, and
# SIGNOFF_FLAGS passes --record or --release.
E24_SIGNOFF_OUT = build/signoff/phlox_iq_e24

e24-signoff:
	$(MAKE) e24-final
	$(MAKE) e24-equiv
	status=0; \
	signoff run $(E24_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(E24_SIGNOFF_OUT) || status=1; \
	$(MAKE) e24-handoff || status=1; \
	$(MAKE) --no-print-directory e24-port-timing > $(E24_DIR)/port_timing.txt || status=1; \
	$(MAKE) -k e24-checks || status=1; \
	exit $$status

# =============================================================================
# Grid analysis
# =============================================================================
# The project's grid analysis in the copy, on the derivative's final layout
# with the instance powers of its last whole sign-off run. Besides the
# centred array it solves the array moved north, south and west, so that the
# origin is chosen from the drop.
E24_IR_ORIGINS = IR_ORIGINS='north south west' IR_ORIGIN_north='10.48 30.96' IR_ORIGIN_south='10.48 10.96' \
	IR_ORIGIN_west='5.48 20.96'

e24-ir-analysis:
	$(E24_MAKE) ir-analysis IR_DIR=build/ir_analysis IR_POWER=$(abspath $(E24_SIGNOFF_OUT))/power/instances.tsv \
		$(E24_IR_ORIGINS)
