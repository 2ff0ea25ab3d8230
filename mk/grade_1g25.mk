# -----------------------------------------------------------------------------
# grade_1g25.mk  Release 1.2: the 1.25 GHz grade, laid out again at 800 ps
# -----------------------------------------------------------------------------
# The grade is release 1.1's function, synthesized and laid out anew at 800 ps
# in release 1.0's floorplan. Releases 1.0 and 1.1 keep their sources and
# their scripts as they are: the grade runs the project's own flow, checks and
# view step in a copy under build/grade_1g25/src/tree, made from the committed
# files, release 1.1's patches in eco/, the grade's patches in grade_1g25/ and
# the grade's settings, each of which is appended to the release setting file
# of the same name and so overrides it. The copy's build folder is
# build/grade_1g25, so its layout stands in build/grade_1g25/flow.

GRADE          = grade_1g25
GRADE_DIR      = build/$(GRADE)
GRADE_SRC      = $(GRADE_DIR)/src
GRADE_TREE     = $(GRADE_SRC)/tree
GRADE_FLOW     = $(GRADE_DIR)/flow
GRADE_CONFIG   = signoff/phlox_iq_1g25.toml
GRADE_PATCHES  = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard $(GRADE)/*.patch))
GRADE_SETTINGS = $(sort $(wildcard $(GRADE)/settings/*.tcl))
GRADE_STAGES   = $(sort $(wildcard $(GRADE)/flow/*.tcl))
# What the copy holds: the sources, the flow and the checks, without this
# file, so that the copy cannot start a copy of its own.
GRADE_COPY     = Makefile tools flow scripts tests rtl tb model constraints design.json signoff
# The grade's functional ECO round takes the clock trim as its edits.
GRADE_MAKE     = $(MAKE) --no-print-directory -C $(GRADE_TREE) ECO_EDITS=flow/grade_clock_trim.tcl
# Release 1.0's abstract, which the grade's must equal
GRADE_REFERENCE = build/handoff_1.0/phlox_iq.lef

.PHONY: grade-src grade-synth grade-place grade-cts grade-route grade-final grade-equiv grade-equiv-route \
	grade-handoff grade-checks grade-port-timing grade-gap grade-bench grade-signoff

# =============================================================================
# The copy
# =============================================================================
# Every file of the copy comes from committed files, so the copy is made again
# whenever one of them changes. Its build link and results stay.
GRADE_SOURCES = $(sort $(shell find $(filter-out design.json Makefile,$(GRADE_COPY)) -type f 2>/dev/null)) \
	design.json Makefile $(wildcard mk/*.mk)

$(GRADE_SRC)/inputs.sha: $(GRADE_SOURCES) $(GRADE_PATCHES) $(GRADE_SETTINGS) $(GRADE_STAGES) \
		scripts/eco_design.py FORCE
	$(call stamp)

# The copy is first made in full under next/ and then synchronized into the
# tree by content, so a file whose content stays is not touched, and a run
# that reads the tree meanwhile sees each file whole.
$(GRADE_SRC)/design.json: $(GRADE_SRC)/inputs.sha
	@test -n "$(wildcard $(GRADE)/*.patch)" || { echo "$(GRADE): no patch in $(GRADE)/"; exit 1; }
	rm -rf $(GRADE_SRC)/next
	mkdir -p $(GRADE_SRC)/next/mk $(GRADE_TREE)
	cp -r $(GRADE_COPY) $(GRADE_SRC)/next/
	cp $(filter-out mk/$(GRADE).mk,$(wildcard mk/*.mk)) $(GRADE_SRC)/next/mk/
	for patch in $(GRADE_PATCHES); do \
		patch -d $(GRADE_SRC)/next -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	for file in $(GRADE_SETTINGS); do \
		target=$(GRADE_SRC)/next/flow/settings/$$(basename $$file); \
		test -f $$target || { echo "$(GRADE): $$file has no release settings file to override"; exit 1; }; \
		{ echo; echo "# --- $(GRADE): the grade's settings, from $$file"; cat $$file; } >> $$target; \
	done
	$(if $(GRADE_STAGES),cp $(GRADE_STAGES) $(GRADE_SRC)/next/flow/)
	rsync -rc --delete --exclude /build $(GRADE_SRC)/next/ $(GRADE_TREE)/
	ln -sfn ../.. $(GRADE_TREE)/build
	rm -rf $(GRADE_SRC)/next
	python3 scripts/eco_design.py $(GRADE_TREE)/design.json $(GRADE_TREE) > $@.new && mv $@.new $@

# The grade's pins are release 1.0's, read from its floorplan DEF.
GRADE_PINS = build/flow/floorplan/phlox_iq.odb

grade-src: $(GRADE_SRC)/design.json $(GRADE_PINS)

# =============================================================================
# Layout, in the copy
# =============================================================================
grade-synth: grade-src
	$(GRADE_MAKE) synth

grade-place: grade-src
	$(GRADE_MAKE) place

grade-cts: grade-src
	$(GRADE_MAKE) cts

grade-route: grade-src
	$(GRADE_MAKE) route

grade-final: grade-src
	$(GRADE_MAKE) final

# Equivalence of the grade's netlists with release 1.1's patched RTL
grade-equiv: grade-final
	$(GRADE_MAKE) equiv

# The same proof on the last routed stage, for CI, which stops before the GDS
grade-equiv-route: grade-route
	$(GRADE_MAKE) equiv

# =============================================================================
# Hand-off views and project checks
# =============================================================================
# The copy writes its views as its own release (the branch of release 1.0 in
# its Makefile, which reads the copy's layout and constraints), into
# build/grade_1g25/handoff_1.0; build/handoff_1.2 links to them.
grade-handoff: grade-final
	$(GRADE_MAKE) handoff HANDOFF_RELEASE=1.0
	ln -sfn $(GRADE)/handoff_1.0 build/handoff_1.2

# The port timing table of the grade's SS model, at 800 ps and the grade's
# budgets, with the mean clock arrivals that the model's session printed
GRADE_BUDGETS  = 322,440,402,322,359,402
GRADE_ARRIVAL  = $$(sed -n 's/^mean arrival of $(1) at slow: \(.*\) ps$$/\1/p' $(GRADE_DIR)/handoff_1.0/log_slow.txt)

grade-port-timing:
	@python3 scripts/port_timing.py $(GRADE_DIR)/handoff_1.0/phlox_iq.slow.lib \
		--clk-arrival "$(call GRADE_ARRIVAL,clk)" --pclk-arrival "$(call GRADE_ARRIVAL,pclk)" \
		--clk-period 800 --budgets $(GRADE_BUDGETS)

# The throttle ECO's checks, pointed at the grade's layout, copy and views:
# floorplan and scan, clock window with the throttle's registers among the
# sinks, SLVT share, utilization, shift through every chain, four-state runs,
# the final-netlist checks and the LEF against release 1.0's. The hand-off
# constraints are checked in the copy. With THROTTLE_BREAK=1 the bad inputs
# are release 1.0's chain file and layout, as for release 1.1.
GRADE_CHECK_VARS = THROTTLE_BUILD=$(GRADE_DIR) THROTTLE_OUT=$(GRADE_DIR)/checks \
	THROTTLE_NETLIST_OUT=$(GRADE_DIR)/netlist_checks THROTTLE_CHAINS=$(GRADE_FLOW)/stitch/scan_chains.txt \
	THROTTLE_HANDOFF=$(GRADE_DIR)/handoff_1.0 THROTTLE_REFERENCE=$(GRADE_REFERENCE)

grade-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k throttle-checks $(GRADE_CHECK_VARS) || status=1; \
	$(GRADE_MAKE) check-handoff-sdc HANDOFF_RELEASE=1.0 || status=1; \
	exit $$status

# =============================================================================
# The gap: a routed database timed at 800 ps, failing endpoints by class
# =============================================================================
# GAP_DB names the database, release 1.1's final one unless given.
GAP_DB  ?= build/throttle/flow/final/phlox_iq.odb
GAP_OUT ?= $(GRADE_DIR)/gap_1.1

grade-gap: grade-src
	@mkdir -p $(GAP_OUT)
	STAGE_IN=$(abspath $(GAP_DB)) STAGE_OUT=$(abspath $(GAP_OUT)) STAGE_SDC=constraints/func.sdc \
	sh -c 'cd $(GRADE_TREE) && $(PNR_RUN) $(CURDIR)/$(GRADE)/gap.tcl' > $(GAP_OUT)/log.txt 2>&1 \
		|| { tail -30 $(GAP_OUT)/log.txt; exit 1; }
	@cat $(GAP_OUT)/classes.txt

# =============================================================================
# Function and sign-off
# =============================================================================
grade-bench: grade-src
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
		--out $(GRADE_DIR)/signoff_function

# =============================================================================
# Sign-off of release 1.2
# =============================================================================
# From a clean checkout: release 1.0's layout, whose abstract the grade's must
# equal; the grade's copy and layout to GDS; both equivalence legs; the whole
# sign-off run of the grade's configuration; release 1.0's and the grade's
# hand-off views with the grade's port timing table; and the project's checks
# on the grade's layout. Like make signoff it takes about 36 GB, and
# SIGNOFF_FLAGS passes --record or --release.
GRADE_SIGNOFF_OUT = build/signoff/phlox_iq_1g25

grade-signoff:
	$(MAKE) final
	$(MAKE) grade-final
	$(MAKE) grade-equiv
	status=0; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) || status=1; \
	$(MAKE) handoff HANDOFF_RELEASE=1.0 && $(MAKE) grade-handoff || status=1; \
	$(MAKE) --no-print-directory grade-port-timing > $(GRADE_DIR)/port_timing.txt || status=1; \
	$(MAKE) -k grade-checks || status=1; \
	exit $$status
