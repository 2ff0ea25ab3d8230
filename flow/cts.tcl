# -----------------------------------------------------------------------------
# cts.tcl  Clock tree, SRAM clock pins and timing repair
# -----------------------------------------------------------------------------
set stage_corners {slow fast}
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/setup.tcl
source flow/vt.tcl
source flow/report.tcl

set block [ord::get_db_block]

# =============================================================================
# SRAM clock pins off the tree
# =============================================================================
# The tree builder puts macros on a separate tree that clocks them about
# 150 ps before the registers. Their clock pins leave the net while the tree
# is built and join the leaf net of the nearest register on the same root
# afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        lappend sram_pins $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# =============================================================================
# Tree
# =============================================================================
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cluster_size \
    -sink_clustering_max_diameter $cluster_diameter -balance_levels

# The net that a register's clock pin reaches through tree buffers alone, or
# an empty string behind a clock gate.
proc clock_root {net} {
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? [$net getName] : ""}]
        }
        set input {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        set net $input
    }
}

# Leaf nets of the tree by location, for the SRAMs to join.
set leaves {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set root [clock_root $net]
    if {$root eq ""} continue
    lappend leaves [list $root {*}[$inst getLocation] $net]
}

foreach {iterm root} $sram_pins {
    lassign [[$iterm getInst] getLocation] x y
    set best {}
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf leaf_root leaf_x leaf_y net
        if {$leaf_root ne $root} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no register leaf of $root near [[$iterm getInst] getName]" }
    $iterm connect $best
}

# =============================================================================
# Constraints on the built tree
# =============================================================================
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Repair
# =============================================================================
# Repair keeps the threshold plan: it sizes and buffers, and swaps no flavour.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap -skip_crit_vt_swap
repair_timing -hold -hold_margin $hold_margin
check_slvt_share $slvt_cap

detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_clock_skew > $out_dir/skew.txt
report_clock_latency -clock clk > $out_dir/latency.txt
report_region_density $out_dir/density.txt
report_stage_timing $out_dir
report_loop_paths $out_dir $loop_register $loop_sources $loop_targets
save_stage
