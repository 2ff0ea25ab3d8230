# -----------------------------------------------------------------------------
# place.tcl  Threshold plan, global and detailed placement
# -----------------------------------------------------------------------------
# PLACE_STEP is global (threshold plan and global placement) or detail
# (repair, legal placement and reports); scan stitching runs between the two.
set stage_corners slow
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/setup.tcl
source flow/vt.tcl
source flow/report.tcl

set loop_cells "u_queue*.$loop_register"
if {[info exists slvt_registers]} { set loop_cells $slvt_registers }

if {$::env(PLACE_STEP) eq "global"} {

    # =========================================================================
    # Threshold plan
    # =========================================================================
    apply_vt_plan $loop_cells $slvt_budget $slvt_cap

    # =========================================================================
    # Port buffers
    # =========================================================================
    # Every switching port gets a buffer of its own, which placement puts
    # next to the pin. The scan ports are buffered after the stitch.
    buffer_ports -inputs -outputs

    # =========================================================================
    # Global placement
    # =========================================================================
    set options [list -density $place_density -pad_left 1 -pad_right 1]
    if {$timing_driven} { lappend options -timing_driven }
    global_placement {*}$options

    estimate_parasitics -placement
    report_region_density $out_dir/density.txt
    report_stage_timing $out_dir
    save_stage

} else {

    # =========================================================================
    # Repair and legal placement
    # =========================================================================
    # =========================================================================
    # Scan port buffers
    # =========================================================================
    # scan_en is held by case analysis in this SDC and the scan inputs and
    # outputs were wired to the chains after the port buffers went in, so
    # each gets its buffer here.
    foreach port [get_ports {scan_en scan_in* scan_out*}] {
        set name [string map {[ _ ] {}} [get_name $port]]
        insert_buffer -net [get_nets -of_objects $port] -buffer_cell $port_buffer \
            -buffer_name port_${name} -net_name port_${name}_net
    }

    # A grade's settings may hold these buffers against the repairs to come,
    # which at a higher effort take out buffers that they find needless.
    if {[info exists keep_scan_port_buffers] && $keep_scan_port_buffers} {
        set_dont_touch [get_cells port_scan_*]
    }

    estimate_parasitics -placement
    repair_design

    # Repair buffers take the plan too: SLVT only inside the loop.
    apply_vt_plan $loop_cells $slvt_budget $slvt_cap

    detailed_placement
    estimate_parasitics -placement

    # The margin stands for the tree and the routes still to come. Repair sizes
    # and buffers but swaps no flavour, so the threshold plan holds.
    repair_timing -setup -setup_margin $place_setup_margin {*}$repair_setup_options
    check_slvt_share $slvt_cap

    detailed_placement
    improve_placement
    check_placement -verbose

    # =========================================================================
    # Reports
    # =========================================================================
    estimate_parasitics -placement
    report_region_density $out_dir/density.txt
    report_stage_timing $out_dir
    report_loop_paths $out_dir $loop_register $loop_sources $loop_targets
    report_design_area > $out_dir/area.txt
    save_stage
}
