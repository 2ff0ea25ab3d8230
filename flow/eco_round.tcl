# -----------------------------------------------------------------------------
# eco_round.tcl  Repair round of a functional ECO, release cells locked
# -----------------------------------------------------------------------------
# STAGE_IN is the ECO's routed database, ECO_START_CELLS the cells of the
# frozen release. Those cells keep their places and sizes: repair adds
# buffers and sizes only the cells that the ECO added. STAGE_SDC names the
# mode, as in the release's own rounds.
set stage_corners {slow fast}
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/place.tcl
source flow/settings/eco.tcl
source flow/setup.tcl
source flow/vt.tcl
source flow/report.tcl

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $stage_sdc
if {[file tail $stage_sdc] eq "func.sdc"} {
    unset_case_analysis [get_ports scan_en]
}
set_routing_layers -signal $signal_layers -clock $trunk_layers
read_extracted_parasitics $out_dir
report_stage_timing $out_dir/before

# =============================================================================
# Release cells
# =============================================================================
set block [ord::get_db_block]
set stream [open $::env(ECO_START_CELLS)]
set start_cells [split [string trim [read $stream]] \n]
close $stream

set kept {}
set kept_set [dict create]
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        lappend kept $inst
        dict set kept_set $inst 1
    }
}

# Repair reaches only the nets that the ECO touches: a net between release
# cells alone had its margin judged in the release and keeps its wires. The
# exception is the data input of a release flop on a clock leaf that gained
# new sinks, which now sees its clock a little later.
set moved_clock [dict create]
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set gained 0
    foreach iterm [$net getITerms] {
        if {![dict exists $kept_set [$iterm getInst]]} { set gained 1 }
    }
    if {!$gained} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $kept_set $inst] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
        foreach pin {D SI} {
            set data [[$inst findITerm $pin] getNet]
            if {$data ne "NULL"} { dict set moved_clock $data 1 }
        }
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $moved_clock $net]} continue
    set release_only 1
    foreach iterm [$net getITerms] {
        if {![dict exists $kept_set [$iterm getInst]]} {
            set release_only 0
            break
        }
    }
    if {$release_only} { lappend held_nets $net }
}
foreach inst $kept { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
puts "eco round: [llength $kept] release cells and [llength $held_nets] release nets held, [dict size $moved_clock] nets on clock leaves with new sinks free"
set before {}
foreach inst [$block getInsts] { dict set before $inst [[$inst getMaster] getName] }

# =============================================================================
# Repair
# =============================================================================
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin $hold_margin
check_slvt_share $slvt_cap
foreach inst $kept { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# New and resized cells are legalized around the locked release cells, and
# the wires of every net on them are taken up for rerouting.
set changed 0
foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
    }
}
set locked {}
foreach inst $kept {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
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
save_stage

set stream [open $out_dir/eco_summary.txt w]
puts $stream "cells added or resized: $changed"
close $stream

# =============================================================================
# Reports on extracted wires
# =============================================================================
read_extracted_parasitics $out_dir
report_stage_timing $out_dir
report_loop_paths $out_dir $loop_register $loop_sources $loop_targets
report_sink_latency $out_dir/sinks.txt clk slow $latency_window
report_sink_latency $out_dir/sinks_fast.txt clk fast $latency_window
report_design_area > $out_dir/area.txt
