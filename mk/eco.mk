# -----------------------------------------------------------------------------
# eco.mk  Release 1.1: the issue throttle as a functional ECO
# -----------------------------------------------------------------------------
# Release 1.0's sources stay as they are. The patches in eco/ are applied to
# a copy under build/throttle/src, which is synthesized with release 1.0's
# script and settings. The ECO stages then start from release 1.0's final
# database, which make rebuilds from the committed files when it is missing.

ECO          = throttle
ECO_DIR      = build/$(ECO)
ECO_SRC      = $(ECO_DIR)/src
ECO_FLOW     = $(ECO_DIR)/flow
ECO_PATCHES  = $(sort $(wildcard eco/*.patch))
ECO_START    = build/flow/eco_shift/phlox_iq.odb
ECO_CHAINS   = build/flow/stitch/scan_chains.txt
ECO_SPEF     = build/flow/eco_shift/phlox_iq.spef
ECO_FROZEN   = build/flow/synth/phlox_iq.v

# Registers of release 1.0 whose next state the change redefines, besides the
# new ones: the APB read data and the transfer error
ECO_CHANGED  = u_control.u_apb.apb_prdata* u_control.u_apb.apb_pslverr

ECO_LEFS     = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
ECO_ROUND_INPUTS = flow/eco_round.tcl flow/settings/eco.tcl flow/settings/route.tcl flow/vt.tcl \
	flow/report.tcl flow/settings/place.tcl flow/settings/cts.tcl flow/setup.tcl \
	flow/settings/floorplan.tcl tools/tools.mk

.PHONY: throttle-src throttle-synth throttle-patch throttle-route throttle-final throttle-equiv throttle-equiv-route \
	throttle-signoff throttle-bench

# =============================================================================
# Patched copy
# =============================================================================
# Every file of the copy comes from the committed sources and the patches, so
# the copy is made again whenever one of them changes.
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv constraints/*.sdc)) design.json

$(ECO_SRC)/inputs.sha: $(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_design.py FORCE
	$(call stamp)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_SRC)/tree
	mkdir -p $(ECO_SRC)/tree
	cp -r rtl tb model constraints design.json $(ECO_SRC)/tree/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC)/tree -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py $(ECO_SRC)/tree/design.json $(ECO_SRC)/tree > $@

throttle-src: $(ECO_SRC)/design.json

$(ECO_SRC)/tree/constraints/%.sdc: $(ECO_SRC)/design.json
	@test -f $@ || { echo "eco: $@ is missing"; exit 1; }

# =============================================================================
# Synthesis of the patched RTL, with release 1.0's script and settings
# =============================================================================
$(ECO_FLOW)/synth/inputs.sha: $(ECO_SRC)/design.json $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,ENTRIES=$(ENTRIES) VTS=$(SYNTH_VTS))

$(ECO_FLOW)/synth/phlox_iq.v: $(ECO_FLOW)/synth/inputs.sha
	start=$$(date +%s); \
	rtl="$$(ls $(ECO_SRC)/tree/rtl/*_pkg.sv) $$(ls $(ECO_SRC)/tree/rtl/*.sv | grep -v '_pkg\.sv$$')"; \
	RTL_FILES="$$rtl" TOP=phlox_iq ENTRIES=$(ENTRIES) SDC_FILE=$(ECO_SRC)/tree/constraints/func.sdc \
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_OUT=$@ SYNTH_REPORTS=$(@D) THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }; \
	echo "$(@D): $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@cat $(@D)/cell_count.txt

throttle-synth: $(ECO_FLOW)/synth/phlox_iq.v

# =============================================================================
# Cones copied from the patched netlist
# =============================================================================
$(ECO_FLOW)/cones/cones.tcl: $(ECO_FLOW)/synth/phlox_iq.v $(ECO_FROZEN) scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --frozen $(ECO_FROZEN) --patched $(ECO_FLOW)/synth/phlox_iq.v \
		--lef $(ECO_LEFS) --changed $(ECO_CHANGED) --out $@ | tee $(@D)/log.txt

# =============================================================================
# ECO stages on release 1.0's final database
# =============================================================================
# The patch stage adds the new logic, cuts the queue enables, sweeps the dead
# gates, places the new cells with every release cell locked, stitches the
# new flops and routes incrementally. Two repair rounds follow, functional
# and shift, with every release cell still locked.
# Release 1.0's final database is its last ECO round, which the GDS stage
# only copies; its chain file comes with it.
$(ECO_CHAINS) $(ECO_SPEF): $(ECO_START)
	@test -f $@ || { echo "eco: $@ is missing"; exit 1; }

$(ECO_FLOW)/patch/inputs.sha: $(ECO_START) $(ECO_CHAINS) $(ECO_SPEF) $(ECO_FLOW)/cones/cones.tcl flow/eco_patch.tcl \
		flow/eco_scan.tcl flow/settings/eco.tcl $(ECO_ROUND_INPUTS) FORCE
	$(call stamp)

$(ECO_FLOW)/patch/phlox_iq.odb: $(ECO_FLOW)/patch/inputs.sha
	$(call run_pnr,flow/eco_patch.tcl,$(ECO_START),ECO_CONES=$(ECO_FLOW)/cones/cones.tcl ECO_CHAINS_IN=$(ECO_CHAINS) ECO_START_SPEF=$(ECO_SPEF))
	@cat $(@D)/summary.txt $(@D)/eco_summary.txt

$(ECO_FLOW)/eco/inputs.sha: $(ECO_FLOW)/patch/phlox_iq.odb $(ECO_ROUND_INPUTS) FORCE
	$(call stamp)

$(ECO_FLOW)/eco/phlox_iq.odb: $(ECO_FLOW)/eco/inputs.sha
	$(call run_pnr,flow/eco_round.tcl,$(ECO_FLOW)/patch/phlox_iq.odb,ECO_START_CELLS=$(ECO_FLOW)/patch/start_cells.txt)
	@cat $(@D)/summary.txt $(@D)/eco_summary.txt

$(ECO_FLOW)/eco_shift/inputs.sha: $(ECO_FLOW)/eco/phlox_iq.odb $(ECO_SRC)/design.json $(ECO_ROUND_INPUTS) FORCE
	$(call stamp)

$(ECO_FLOW)/eco_shift/phlox_iq.odb: $(ECO_FLOW)/eco_shift/inputs.sha
	$(call run_pnr,flow/eco_round.tcl,$(ECO_FLOW)/eco/phlox_iq.odb,ECO_START_CELLS=$(ECO_FLOW)/patch/start_cells.txt STAGE_SDC=$(ECO_SRC)/tree/constraints/shift.sdc)
	@cat $(@D)/summary.txt $(@D)/eco_summary.txt

throttle-patch: $(ECO_FLOW)/patch/phlox_iq.odb
throttle-route: $(ECO_FLOW)/eco_shift/phlox_iq.odb

# =============================================================================
# Final database, GDS and picture
# =============================================================================
$(ECO_FLOW)/final/inputs.sha: $(ECO_FLOW)/eco_shift/phlox_iq.odb flow/gds.py FORCE
	$(call stamp,$(GDS_EMPTY))

$(ECO_FLOW)/final/phlox_iq.gds: $(ECO_FLOW)/final/inputs.sha
	cp $(ECO_FLOW)/eco_shift/phlox_iq.odb $(ECO_FLOW)/eco_shift/phlox_iq.def $(@D)/
	cp $(ECO_FLOW)/patch/scan_chains.txt $(@D)/
	start=$$(date +%s); \
	$(GDS_RUN) -rd design_def=$(@D)/phlox_iq.def -rd out=$@ \
	-rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	-rd empty='$(GDS_EMPTY)' > $(@D)/gds_log.txt 2>&1 || { tail -20 $(@D)/gds_log.txt; exit 1; }; \
	echo "$(@D) gds: $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt

# The picture marks the cells that the ECO added.
$(ECO_FLOW)/final/phlox_iq.png: $(ECO_FLOW)/final/phlox_iq.gds flow/picture.tcl
	PICTURE_DEF=$(ECO_FLOW)/final/phlox_iq.def PICTURE_OUT=$@ PICTURE_RESOLUTION=0.25 \
	PICTURE_START=$(ECO_FLOW)/patch/start_cells.txt \
	$(VIEW_RUN) flow/picture.tcl > $(@D)/picture_log.txt 2>&1 || { tail -20 $(@D)/picture_log.txt; exit 1; }
	@test -s $@ || { tail -20 $(@D)/picture_log.txt; echo "no picture written"; exit 1; }

throttle-final: $(ECO_FLOW)/final/phlox_iq.gds $(ECO_FLOW)/final/phlox_iq.png

# =============================================================================
# Equivalence of the ECO's layout with the patched RTL, in both legs
# =============================================================================
# $(call throttle_equiv,layout DEF)
throttle_equiv = $(MAKE) equiv SIGNOFF_SYNTH=$(ECO_FLOW)/synth/phlox_iq.v SIGNOFF_LAYOUTS=$(1) \
	EQUIV_DIR=$(ECO_DIR)/equiv \
	EQUIV_RTL="$(wildcard $(ECO_SRC)/tree/rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO_SRC)/tree/rtl/*.sv)))"

throttle-equiv: $(ECO_FLOW)/final/phlox_iq.gds
	$(call throttle_equiv,$(ECO_FLOW)/final/phlox_iq.def)

# The same proof on the last ECO round, for CI, which stops before the GDS
throttle-equiv-route: $(ECO_FLOW)/eco_shift/phlox_iq.odb
	$(call throttle_equiv,$(ECO_FLOW)/eco_shift/phlox_iq.def)

# =============================================================================
# Patched bench, coverage and mutants
# =============================================================================
THROTTLE_CONFIG = signoff/phlox_iq_throttle.toml

throttle-bench: $(ECO_SRC)/design.json
	signoff run $(THROTTLE_CONFIG) -j $(SIGNOFF_THREADS) --only bench,coverage,mutants --out $(ECO_DIR)/signoff_function

# =============================================================================
# Sign-off of release 1.1
# =============================================================================
# From a clean checkout: release 1.0's layout, the patched copy, the ECO's
# stages to GDS, both equivalence legs, the whole sign-off run of the ECO's
# configuration, both releases' hand-off views, and the project's checks on
# the ECO's layout, whose LEF check compares the two abstracts. Like make
# signoff, it takes about 36 GB, and SIGNOFF_FLAGS passes --record or
# --release.
throttle-signoff:
	$(MAKE) final
	$(MAKE) throttle-final
	$(MAKE) throttle-equiv
	status=0; \
	signoff run $(THROTTLE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/phlox_iq_throttle || status=1; \
	$(MAKE) handoff HANDOFF_RELEASE=1.0 && $(MAKE) handoff || status=1; \
	$(MAKE) -k throttle-checks || status=1; \
	exit $$status
