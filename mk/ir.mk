# -----------------------------------------------------------------------------
# ir.mk  Grid analysis of the final layout
# -----------------------------------------------------------------------------
# The drop budget, the drop at the specification's SRAM power, the bump
# origin comparison and the hot spots in the specification's power grid
# section come from this target. It solves the final layout with the
# instance powers of a whole sign-off run, so it runs after one and outside
# CI.

.PHONY: ir-analysis

IR_LAYOUT  ?= build/flow/final/phlox_iq.def
IR_POWER   ?= build/signoff/phlox_iq/power/instances.tsv
IR_DIR     ?= build/ir_analysis
IR_PLATFORM = $(FLOW_HOME)/platforms/asap7/lef
IR_LEFS     = $(IR_PLATFORM)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(IR_PLATFORM)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(IR_PLATFORM)/fakeregfile_32x46.lef

# Layers made ideal, top down
IR_IDEAL_mesh   = M8 V8 M9 V9
IR_IDEAL_straps = $(IR_IDEAL_mesh) M5 V5 M6 V6 M7 V7
IR_IDEAL_stacks = $(IR_IDEAL_straps) V2 V3 V4 M3 M4

# The specification's power of one SRAM, in mW
IR_MACRO_spec   = 1.2

# Other first sites of the bump array, in um from the die origin
IR_ORIGIN_north = 6.43 25.0
IR_ORIGIN_east  = 44.7 12.86
IR_ORIGIN_west  = 31.43 12.86
IR_ORIGINS      = north east west

IR_CASES = base mesh straps stacks spec $(addprefix origin_,$(IR_ORIGINS))

.SECONDARY: $(foreach case,$(IR_CASES),$(IR_DIR)/$(case)/sources.toml)

$(IR_DIR)/%/sources.toml: $(IR_LAYOUT) scripts/bump_sources.tcl flow/settings/pdn.tcl
	@mkdir -p $(@D)
	tclsh scripts/bump_sources.tcl $(IR_LAYOUT) $(IR_ORIGIN_$(patsubst origin_%,%,$*)) > $@

$(IR_DIR)/%/VDD.result.txt $(IR_DIR)/%/VSS.result.txt: $(IR_DIR)/%/sources.toml $(IR_POWER) scripts/ir_grid.tcl
	@test -f $(IR_POWER) || { echo "ir-analysis: $(IR_POWER) is missing; run the sign-off first"; exit 1; }
	for rail in VDD VSS; do \
	    IR_LEFS='$(IR_LEFS)' IR_DEF=$(IR_LAYOUT) IR_POWER=$(IR_POWER) IR_SOURCES=$< IR_NET=$$rail \
	    IR_OUT=$(@D) IR_IDEAL='$(IR_IDEAL_$*)' IR_MACRO_MW='$(IR_MACRO_$*)' \
	    $(GRID_RUN) scripts/ir_grid.tcl > $(@D)/$$rail.log 2>&1 || { tail -5 $(@D)/$$rail.log; exit 1; }; \
	done

ir-analysis: $(foreach case,$(IR_CASES),$(IR_DIR)/$(case)/VSS.result.txt)
	python3 scripts/ir_summary.py $(IR_DIR) --layout $(IR_LAYOUT) --origins \
	    $(foreach origin,$(IR_ORIGINS),origin_$(origin)='first site $(IR_ORIGIN_$(origin))') \
	    > $(IR_DIR)/summary.txt || { cat $(IR_DIR)/summary.txt; exit 1; }
	cat $(IR_DIR)/summary.txt
