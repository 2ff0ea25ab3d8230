# -----------------------------------------------------------------------------
# equiv.mk  Reference and job of the equivalence check
# -----------------------------------------------------------------------------

comma := ,
space := $(eval) $(eval)

# =============================================================================
# Reference: the RTL as gatesyn ref writes it
# =============================================================================
# $(call equiv_reference,top,output,ports removed,libraries,parameters,sources)
equiv_reference = $(SYNTH_TOOL) ref --top $(1) -o $(2) --findings $(dir $(2))findings.txt \
	--threads $(THREADS) $(addprefix --remove-port ,$(3)) $(addprefix --lib ,$(4)) \
	$(addprefix -G ,$(5)) $(6)

# =============================================================================
# Job: tools/equiv.yaml.in filled in
# =============================================================================
EQUIV_TEMPLATE = tools/equiv.yaml.in
EQUIV_BUDGET_S ?= 1800

# YAML flow list of the words given; NAME=VALUE words become a map
equiv_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
equiv_map  = $(subst =,: ,$(call equiv_list,$(1)))

# $(call equiv_job,top,libraries,clocks,resets NAME=VALUE,reset cycles,constants NAME=VALUE,output)
equiv_job = sed -e 's|@TOP@|$(1)|g' \
	-e "s|@LIBERTY@|$(call equiv_list,$(foreach lib,$(2),'$(lib)'))|" \
	-e 's|@CLOCKS@|$(call equiv_list,$(3))|' \
	-e 's|@RESETS@|$(call equiv_map,$(4))|' \
	-e 's|@RESET_CYCLES@|$(5)|' \
	-e 's|@CONSTANTS@|$(call equiv_map,$(6))|' \
	-e 's|@THREADS@|$(THREADS)|' \
	-e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	$(EQUIV_TEMPLATE) > $(7)
