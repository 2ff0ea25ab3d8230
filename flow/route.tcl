# -----------------------------------------------------------------------------
# route.tcl  Global and detailed routing
# -----------------------------------------------------------------------------
set stage_corners {slow fast}
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/place.tcl
source flow/setup.tcl
source flow/vt.tcl
source flow/report.tcl

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Global routing and repair
# =============================================================================
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out_dir/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin $hold_margin
check_slvt_share $slvt_cap
detailed_placement
global_route -congestion_iterations $congestion_iterations

# =============================================================================
# Detailed routing and fill
# =============================================================================
detailed_route -droute_end_iter $route_iterations -output_drc $out_dir/drc.rpt

filler_placement $fill_cells
global_connect
check_placement

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -global_routing
report_stage_timing $out_dir
report_loop_paths $out_dir $loop_register $loop_sources $loop_targets
report_design_area > $out_dir/area.txt
save_stage
