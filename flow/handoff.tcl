# -----------------------------------------------------------------------------
# handoff.tcl  Abstract, timing model, netlist and parasitics
# -----------------------------------------------------------------------------
# One corner a session (HANDOFF_CORNER): with two loaded, a model takes the
# slow clock-to-output at the fast corner too. HANDOFF_SDC is a copy of the
# functional constraints without the driving cells, which the model would
# otherwise count into every arc of the clock port.
set stage_corners $::env(HANDOFF_CORNER)
source flow/setup.tcl

set corner $stage_corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$design.$corner.spef
read_spef -corner $corner $out_dir/$design.$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $out_dir/$design.$corner.lib

# Corner-free views, written once
if {$corner eq "slow"} {
    write_verilog $out_dir/$design.v
    write_abstract_lef $out_dir/$design.lef
}
