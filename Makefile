# -----------------------------------------------------------------------------
# Makefile  Synthesis and layout of phlox_iq
# -----------------------------------------------------------------------------
# Each stage saves a database and a DEF in its own folder under build/flow. A
# stage runs again only when the content of its inputs changes: its inputs are
# hashed into a stamp, and the stamp file is rewritten only when the hash
# differs, so dates alone never start a stage.

# The included fragments bring targets of their own, so the goal is named.
.DEFAULT_GOAL := all

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

DESIGN     = phlox_iq
ENTRIES   ?= 20
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

B          = build/flow
RTL_FILES  = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SCAN       = $(wildcard flow/scan.tcl)
COMMON     = flow/setup.tcl flow/settings/floorplan.tcl constraints/func.sdc tools/tools.mk

.PHONY: all synth floorplan swap pdn global stitch place cts route final handoff picture clean
.DELETE_ON_ERROR:

all: place picture

# =============================================================================
# Content stamps
# =============================================================================
# $(call stamp,words): hash of the prerequisites and the words given.
FORCE:
stamp = @mkdir -p $(@D); \
	{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call run_pnr,script,input,environment): one layout stage, logged and timed.
run_pnr = start=$$(date +%s); \
	STAGE_IN=$(2) STAGE_OUT=$(@D) $(3) $(PNR_RUN) $(1) > $(@D)/log.txt 2>&1 \
	|| { tail -40 $(@D)/log.txt; exit 1; }; \
	echo "$(@D): $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt

# =============================================================================
# Synthesis
# =============================================================================
$(B)/synth/inputs.sha: $(RTL_FILES) $(SYNTH_SCRIPT) constraints/func.sdc tools/tools.mk FORCE
	$(call stamp,ENTRIES=$(ENTRIES) VTS=$(SYNTH_VTS))

$(B)/synth/$(DESIGN).v: $(B)/synth/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "no RTL in rtl/"; exit 1; }
	start=$$(date +%s); \
	RTL_FILES="$(RTL_FILES)" TOP=$(DESIGN) ENTRIES=$(ENTRIES) SDC_FILE=constraints/func.sdc \
	SYNTH_VTS="$(SYNTH_VTS)" SYNTH_OUT=$@ SYNTH_REPORTS=$(@D) THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(@D)/log.txt 2>&1 || { tail -40 $(@D)/log.txt; exit 1; }; \
	echo "$(@D): $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt
	@cat $(@D)/cell_count.txt

synth: $(B)/synth/$(DESIGN).v

# =============================================================================
# Floorplan, then the scan swap hook
# =============================================================================
$(B)/floorplan/inputs.sha: $(B)/synth/$(DESIGN).v flow/floorplan.tcl $(COMMON) FORCE
	$(call stamp)

$(B)/floorplan/$(DESIGN).odb: $(B)/floorplan/inputs.sha
	$(call run_pnr,flow/floorplan.tcl,$(B)/synth/$(DESIGN).v)

$(B)/swap/inputs.sha: $(B)/floorplan/$(DESIGN).odb flow/hook.tcl $(SCAN) $(COMMON) FORCE
	$(call stamp,$(SCAN))

$(B)/swap/$(DESIGN).odb: $(B)/swap/inputs.sha
	$(call run_pnr,flow/hook.tcl,$(B)/floorplan/$(DESIGN).odb,HOOK_STEP=swap)

floorplan: $(B)/floorplan/$(DESIGN).odb
swap: $(B)/swap/$(DESIGN).odb

# =============================================================================
# Taps and power grid
# =============================================================================
$(B)/pdn/inputs.sha: $(B)/swap/$(DESIGN).odb flow/pdn.tcl flow/settings/pdn.tcl $(COMMON) FORCE
	$(call stamp)

$(B)/pdn/$(DESIGN).odb: $(B)/pdn/inputs.sha
	$(call run_pnr,flow/pdn.tcl,$(B)/swap/$(DESIGN).odb)

pdn: $(B)/pdn/$(DESIGN).odb

# =============================================================================
# Global placement, the scan stitch hook, then repair and legal placement
# =============================================================================
PLACE_INPUTS = flow/place.tcl flow/settings/place.tcl flow/vt.tcl flow/report.tcl $(COMMON)

$(B)/global/inputs.sha: $(B)/pdn/$(DESIGN).odb $(PLACE_INPUTS) FORCE
	$(call stamp)

$(B)/global/$(DESIGN).odb: $(B)/global/inputs.sha
	$(call run_pnr,flow/place.tcl,$(B)/pdn/$(DESIGN).odb,PLACE_STEP=global)

$(B)/stitch/inputs.sha: $(B)/global/$(DESIGN).odb flow/hook.tcl $(SCAN) $(COMMON) FORCE
	$(call stamp,$(SCAN))

$(B)/stitch/$(DESIGN).odb: $(B)/stitch/inputs.sha
	$(call run_pnr,flow/hook.tcl,$(B)/global/$(DESIGN).odb,HOOK_STEP=stitch)

$(B)/place/inputs.sha: $(B)/stitch/$(DESIGN).odb $(PLACE_INPUTS) FORCE
	$(call stamp)

$(B)/place/$(DESIGN).odb: $(B)/place/inputs.sha
	$(call run_pnr,flow/place.tcl,$(B)/stitch/$(DESIGN).odb,PLACE_STEP=detail)
	@cat $(@D)/summary.txt $(@D)/density.txt

global: $(B)/global/$(DESIGN).odb
stitch: $(B)/stitch/$(DESIGN).odb
place: $(B)/place/$(DESIGN).odb

# =============================================================================
# Clock tree, routing and the ECO round
# =============================================================================
LATER_INPUTS = flow/vt.tcl flow/report.tcl flow/settings/place.tcl flow/settings/cts.tcl $(COMMON)
ROUTE_INPUTS = flow/settings/route.tcl $(LATER_INPUTS)

$(B)/cts/inputs.sha: $(B)/place/$(DESIGN).odb flow/cts.tcl flow/flush.tcl $(LATER_INPUTS) FORCE
	$(call stamp)

$(B)/cts/$(DESIGN).odb: $(B)/cts/inputs.sha
	$(call run_pnr,flow/cts.tcl,$(B)/place/$(DESIGN).odb)
	@cat $(@D)/summary.txt $(@D)/sinks.txt

$(B)/route/inputs.sha: $(B)/cts/$(DESIGN).odb flow/route.tcl $(ROUTE_INPUTS) FORCE
	$(call stamp)

$(B)/route/$(DESIGN).odb: $(B)/route/inputs.sha
	$(call run_pnr,flow/route.tcl,$(B)/cts/$(DESIGN).odb)
	@cat $(@D)/summary.txt $(@D)/layers.txt

# ECO_EDITS names a script of netlist edits for the round, if any.
$(B)/eco/inputs.sha: $(B)/route/$(DESIGN).odb flow/eco.tcl $(ROUTE_INPUTS) $(ECO_EDITS) FORCE
	$(call stamp,$(ECO_EDITS))

$(B)/eco/$(DESIGN).odb: $(B)/eco/inputs.sha
	$(call run_pnr,flow/eco.tcl,$(B)/route/$(DESIGN).odb,$(if $(ECO_EDITS),ECO_EDITS=$(ECO_EDITS)))
	@cat $(@D)/summary.txt

# The second round repairs hold in shift mode, where both clocks are timed
# together and the scan inputs are constrained.
$(B)/eco_shift/inputs.sha: $(B)/eco/$(DESIGN).odb flow/eco.tcl constraints/shift.sdc $(ROUTE_INPUTS) FORCE
	$(call stamp)

$(B)/eco_shift/$(DESIGN).odb: $(B)/eco_shift/inputs.sha
	$(call run_pnr,flow/eco.tcl,$(B)/eco/$(DESIGN).odb,STAGE_SDC=constraints/shift.sdc)
	@cat $(@D)/summary.txt

cts: $(B)/cts/$(DESIGN).odb
route: $(B)/eco_shift/$(DESIGN).odb

# =============================================================================
# Final database, GDS and picture
# =============================================================================
PLATFORM   = $(FLOW_HOME)/platforms/asap7
GDS_RUN    = klayout -zz -r flow/gds.py
GDS_LEFS   = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_32x46.lef
GDS_CELLS  = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The payload SRAM has no layout in the kit and stays a black box.
GDS_EMPTY  = fakeregfile_.*

$(B)/final/inputs.sha: $(B)/eco_shift/$(DESIGN).odb flow/gds.py FORCE
	$(call stamp,$(GDS_EMPTY))

$(B)/final/$(DESIGN).gds: $(B)/final/inputs.sha
	cp $(B)/eco_shift/$(DESIGN).odb $(B)/eco_shift/$(DESIGN).def $(@D)/
	start=$$(date +%s); \
	$(GDS_RUN) -rd design_def=$(@D)/$(DESIGN).def -rd out=$@ \
	-rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	-rd empty='$(GDS_EMPTY)' > $(@D)/gds_log.txt 2>&1 || { tail -20 $(@D)/gds_log.txt; exit 1; }; \
	echo "$(@D) gds: $$(( $$(date +%s) - start )) s" | tee $(@D)/time.txt

$(B)/final/$(DESIGN).png: $(B)/final/$(DESIGN).gds flow/picture.tcl
	PICTURE_DEF=$(B)/final/$(DESIGN).def PICTURE_OUT=$@ PICTURE_RESOLUTION=0.25 \
	$(VIEW_RUN) flow/picture.tcl > $(@D)/picture_log.txt 2>&1 || { tail -20 $(@D)/picture_log.txt; exit 1; }
	@test -s $@ || { tail -20 $(@D)/picture_log.txt; echo "no picture written"; exit 1; }

final: $(B)/final/$(DESIGN).gds $(B)/final/$(DESIGN).png

# =============================================================================
# Hand-off views
# =============================================================================
# Every view comes from the final database. Each corner's timing model and
# SPEF come from a session of its own, whose constraints leave out the driving
# cells. The slow session also writes the netlist and the abstract.
# make handoff writes the views of release 1.1, the throttle ECO, into
# build/handoff; HANDOFF_RELEASE=1.0 writes release 1.0's into
# build/handoff_1.0.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.0)
H               = build/handoff_1.0
H_FLOW          = $(B)
H_CONSTRAINTS   = constraints
H_CHAINS        = $(B)/stitch/scan_chains.txt
else
H               = build/handoff
H_FLOW          = build/throttle/flow
H_CONSTRAINTS   = build/throttle/src/tree/constraints
H_CHAINS        = build/throttle/flow/final/scan_chains.txt
endif
HANDOFF_CORNERS = slow typical fast
HANDOFF_INPUTS  = $(H_FLOW)/final/$(DESIGN).gds $(H)/$(DESIGN).views.sdc flow/handoff.tcl \
	flow/bump_pins.tcl flow/settings/pdn.tcl scripts/bump_sources.tcl

$(H)/$(DESIGN).views.sdc: $(H_CONSTRAINTS)/func.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(H)/$(DESIGN).%.lib $(H)/$(DESIGN).%.spef: $(HANDOFF_INPUTS)
	@mkdir -p $(@D)
	STAGE_IN=$(H_FLOW)/final/$(DESIGN).odb STAGE_OUT=$(@D) HANDOFF_CORNER=$* \
	HANDOFF_SDC=$(H)/$(DESIGN).views.sdc $(PNR_RUN) flow/handoff.tcl > $(@D)/log_$*.txt 2>&1 \
	|| { tail -40 $(@D)/log_$*.txt; exit 1; }

$(H)/$(DESIGN).v $(H)/$(DESIGN).lef: $(H)/$(DESIGN).slow.lib
	@test -s $@ || { echo "$@ was not written"; exit 1; }

$(H)/$(DESIGN).gds: $(H_FLOW)/final/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

# The mode constraints are read on the final database and the hand-off
# parasitics, and written with their port references resolved.
$(H)/func.sdc $(H)/shift.sdc: $(H)/%.sdc: $(H_CONSTRAINTS)/%.sdc flow/handoff_sdc.tcl \
		$(foreach corner,$(HANDOFF_CORNERS),$(H)/$(DESIGN).$(corner).spef)
	STAGE_IN=$(H_FLOW)/final/$(DESIGN).odb STAGE_OUT=$(@D) HANDOFF_MODE=$* HANDOFF_SDC_DIR=$(H_CONSTRAINTS) \
	$(PNR_RUN) flow/handoff_sdc.tcl > $(@D)/log_$*_sdc.txt 2>&1 \
	|| { tail -40 $(@D)/log_$*_sdc.txt; exit 1; }
	@grep '^handoff_sdc:' $(@D)/log_$*_sdc.txt

$(H)/scan_chains.txt: $(H_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_VIEWS = $(H)/$(DESIGN).gds $(H)/$(DESIGN).lef $(H)/$(DESIGN).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(H)/$(DESIGN).$(corner).lib $(H)/$(DESIGN).$(corner).spef) \
	$(H)/func.sdc $(H)/shift.sdc $(H)/scan_chains.txt

handoff: $(HANDOFF_VIEWS)
	@ls -l $^

# =============================================================================
# Layout picture
# =============================================================================
$(B)/picture/inputs.sha: $(B)/place/$(DESIGN).odb flow/picture.tcl FORCE
	$(call stamp)

$(B)/picture/$(DESIGN).png: $(B)/picture/inputs.sha
	PICTURE_DEF=$(B)/place/$(DESIGN).def PICTURE_OUT=$@ \
	$(VIEW_RUN) flow/picture.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@test -s $@ || { tail -20 $(@D)/log.txt; echo "no picture written"; exit 1; }

picture: $(B)/picture/$(DESIGN).png

clean:
	rm -rf $(B) build/handoff build/handoff_1.0 build/throttle
