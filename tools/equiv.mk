# -----------------------------------------------------------------------------
# equiv.mk  Reference, jobs and runs of the equivalence check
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
# Jobs: the templates beside this file filled in
# =============================================================================
# The RTL leg proves the synthesized netlist and the layout leg proves the
# layout netlist against it. Together the two budgets stay under ten minutes.
EQUIV_TEMPLATE         = tools/equiv.yaml.in
EQUIV_LAYOUT_TEMPLATE  = tools/equiv_layout.yaml.in
EQUIV_BUDGET_S        ?= 420
EQUIV_LAYOUT_BUDGET_S ?= 150

# YAML flow list of the words given; NAME=VALUE words become a map
equiv_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
equiv_map  = $(subst =,: ,$(call equiv_list,$(1)))

# $(call equiv_fill,template,budget,top,libraries,clocks,resets,reset cycles,constants,output)
equiv_fill = sed -e 's|@TOP@|$(3)|g' \
	-e "s|@LIBERTY@|$(call equiv_list,$(foreach lib,$(4),'$(lib)'))|" \
	-e 's|@CLOCKS@|$(call equiv_list,$(5))|' \
	-e 's|@RESETS@|$(call equiv_map,$(6))|' \
	-e 's|@RESET_CYCLES@|$(7)|' \
	-e 's|@CONSTANTS@|$(call equiv_map,$(8))|' \
	-e 's|@THREADS@|$(THREADS)|' \
	-e 's|@BUDGET@|$(2)|' \
	$(1) > $(9)

# $(call equiv_job,top,libraries,clocks,resets NAME=VALUE,reset cycles,constants NAME=VALUE,output)
equiv_job = $(call equiv_fill,$(EQUIV_TEMPLATE),$(EQUIV_BUDGET_S),$(1),$(2),$(3),$(4),$(5),$(6),$(7))

# $(call equiv_layout_job,top,libraries,clocks,constants NAME=VALUE,output)
equiv_layout_job = $(call equiv_fill,$(EQUIV_LAYOUT_TEMPLATE),$(EQUIV_LAYOUT_BUDGET_S),$(1),$(2),$(3),,,$(4),$(5))

# =============================================================================
# Run: one job in its own folder
# =============================================================================
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with the designs one folder below. Only exit 0
# is a proof: 1 is a difference, 2 no answer, 3 to 5 a refused or failed run.
# $(call equiv_check,folder,name of the claim)
equiv_check = folder=$$(realpath $(1)) && cd $$folder && $(EQUIV_RUN) job.yaml > run.txt 2>&1; \
	status=$$?; grep 'Verdict:' $$folder/run.txt | tail -1; \
	test $$status -eq 0 || { echo "equiv: $(2) not proved, exit $$status"; tail -5 $$folder/run.txt; exit 1; }
