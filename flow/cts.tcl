# -----------------------------------------------------------------------------
# cts.tcl  Flush cone, clock tree and timing repair
# -----------------------------------------------------------------------------
set stage_corners {slow fast}
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/setup.tcl
source flow/vt.tcl
source flow/report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Flush compare cone
# =============================================================================
source flow/flush.tcl

# =============================================================================
# SRAM clock buffers
# =============================================================================
# Each SRAM gets a buffer of its own beside its read clock pin before the tree
# is built. The buffer is kept, so the tree takes its input for a sink, counts
# the delay behind it and feeds it from a tap of its own level. The write
# clock comes from the SRAM's own clock gate, whose clock input the tree
# balances with the registers like every other gate.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set read_net [[$inst findITerm rclk] getNet]
    if {$read_net eq "NULL" || [$read_net getName] ne "clk"} {
        error "[$inst getName]/rclk is not on clk"
    }
    set gate ""
    foreach iterm [[[$inst findITerm wclk] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] \
            || [[[$gate findITerm CLK] getNet] getName] ne "clk"} {
        error "[$inst getName]/wclk does not come from a clock gate on clk"
    }
    set pin_box [[$inst findITerm rclk] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    set macro_box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$macro_box xMax] / double($dbu) + 1.0}]
    } else {
        set x [expr {[$macro_box xMin] / double($dbu) - 2.5}]
    }
    set_dont_touch [insert_buffer -load_pins [get_pins [$inst getName]/rclk] -buffer_cell $sram_buffer \
        -location [list $x $pin_y] -buffer_name sram_clock -net_name sram_clock_net]
}

# =============================================================================
# Trunk
# =============================================================================
# Each buffer goes in right behind the port, so the chain is built from the
# root back to the corner. The trunk is routed on the upper layers.
set core [$block getCoreArea]
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMin] / double($dbu)}]
set port_y [expr {[$core yMin] / double($dbu) + 1.0}]

set trunk {}
for {set stage $trunk_stages} {$stage >= 1} {incr stage -1} {
    set share [expr {double($stage) / $trunk_stages}]
    set x [expr {$port_x + $share * ($root_x - $port_x)}]
    set y [expr {$port_y + $share * ($root_y - $port_y)}]
    set name [expr {$stage == $trunk_stages ? "clk_root" : "clk_trunk_$stage"}]
    lappend trunk [insert_buffer -net clk -buffer_cell $trunk_buffer -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net]
}
set_dont_touch $trunk
set_routing_layers -signal $signal_layers -clock $trunk_layers

# =============================================================================
# Tree
# =============================================================================
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
    -max_skew $max_skew {*}$cts_options
global_connect

# =============================================================================
# Constraints on the built tree
# =============================================================================
# Port budgets count from the mean arrival at the registers once the tree is
# built, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
report_clock_latency -clock clk -scenes slow -digits 1 > $out_dir/latency.txt
report_clock_latency -clock clk -scenes fast -digits 1 >> $out_dir/latency.txt
report_clock_latency -clock pclk -scenes slow -digits 1 >> $out_dir/latency.txt

# =============================================================================
# Repair
# =============================================================================
# Repair keeps the threshold plan: it sizes and buffers, and swaps no flavour.
# Hold is repaired at both corners, the SRAM inputs' 50 ps included.
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_setup_options
repair_timing -hold -hold_margin $hold_margin
check_slvt_share $slvt_cap

detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/skew.txt
report_sink_latency $out_dir/sinks.txt clk slow $latency_window
report_region_density $out_dir/density.txt
report_stage_timing $out_dir
report_loop_paths $out_dir $loop_register $loop_sources $loop_targets
report_design_area > $out_dir/area.txt
save_stage
