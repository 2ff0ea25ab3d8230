# -----------------------------------------------------------------------------
# route.tcl  Global routing, repair, fill and detailed routing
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
# Global routing
# =============================================================================
set_routing_layers -signal $signal_layers -clock $trunk_layers
dict for {layer share} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out_dir/congestion.rpt
report_layer_usage $out_dir/layers_first.txt

# =============================================================================
# Repair on the global routes
# =============================================================================
estimate_parasitics -global_routing
report_stage_timing $out_dir/before_repair

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin
check_slvt_share $slvt_cap
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt

# =============================================================================
# Antennas
# =============================================================================
# The kit states no antenna rules, so the checks are kept as a guard, and the
# router's own cure at the end of detailed routing is what repairs.
check_antennas -report_file $out_dir/antenna_global.txt

# =============================================================================
# Fill
# =============================================================================
# Fill and decap go in ahead of detailed routing, so the router sees them.
filler_placement $fill_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing $out_dir/global
report_loop_paths $out_dir/global $loop_register $loop_sources $loop_targets
report_layer_usage $out_dir/layers.txt

# =============================================================================
# Detailed routing
# =============================================================================
detailed_route -droute_end_iter $route_iterations -output_drc $out_dir/drc.rpt
set antenna_nets [check_antennas -report_file $out_dir/antenna.txt]
puts "antenna violations: $antenna_nets"

# The database is saved before extraction, which drops the router's patches.
save_stage

# =============================================================================
# Reports on extracted wires
# =============================================================================
read_extracted_parasitics $out_dir
report_stage_timing $out_dir
report_loop_paths $out_dir $loop_register $loop_sources $loop_targets
report_sink_latency $out_dir/sinks.txt clk slow $latency_window
report_sink_latency $out_dir/sinks_fast.txt clk fast $latency_window
report_design_area > $out_dir/area.txt
