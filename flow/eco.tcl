# -----------------------------------------------------------------------------
# eco.tcl  Timing repair round on a routed database
# -----------------------------------------------------------------------------
# STAGE_IN is the routed database. SPEF_DIR may hold the sign-off parasitics
# (slow.spef, fast.spef), and ECO_EDITS a script of netlist edits. STAGE_SDC
# names the mode; a second round in shift mode repairs the hold of the scan
# inputs and of the pclk to clk synchronizers, which the functional
# constraints leave unchecked.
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
read_sdc $stage_sdc
if {$stage_sdc eq "constraints/func.sdc"} {
    unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal $signal_layers -clock $trunk_layers

if {[info exists ::env(SPEF_DIR)]} {
    foreach corner $stage_corners {
        read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
    }
} else {
    read_extracted_parasitics $out_dir
}
report_stage_timing $out_dir/before

# =============================================================================
# Edits and repair
# =============================================================================
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before $inst [[$inst getMaster] getName] }

remove_fillers
global_route -start_incremental

if {[info exists ::env(ECO_EDITS)]} { source $::env(ECO_EDITS) }
repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin
check_slvt_share $slvt_cap

# Unchanged cells are locked while the new and resized ones are legalized,
# and the wires of every net on a changed cell are taken up for rerouting.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental

# =============================================================================
# Detailed routing and fill
# =============================================================================
detailed_route -droute_end_iter $route_iterations -output_drc $out_dir/drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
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
