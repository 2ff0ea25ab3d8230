# -----------------------------------------------------------------------------
# vt.tcl  Threshold plan of the wakeup and select loop
# -----------------------------------------------------------------------------

# Worst setup slack at a cell's outputs.
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The cells of the loop, most critical first: the fan-in of the loop
# registers' data pins back to registers, and those registers.
proc loop_cone {pattern} {
    set ends [get_cells $pattern]
    if {![llength $ends]} { error "no loop register matches $pattern" }
    set data_pins [get_pins -of_objects $ends -filter "direction == input"]
    set ranked {}
    set seen {}
    foreach cell [concat $ends [get_fanin -to $data_pins -only_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} continue
        if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} continue
        dict set seen $inst 1
        lappend ranked [list [cell_slack $cell] $inst]
    }
    return [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
}

# Swaps a cell to the same function and size in another threshold flavour.
proc swap_flavour {inst flavour} {
    set master [[$inst getMaster] getName]
    if {![regsub {_(R|L|SL)$} $master _$flavour twin] || $twin eq $master} return
    set new [[ord::get_db] findMaster $twin]
    if {$new ne "NULL"} { $inst swapMaster $new }
}

# Standard cells that count for the SLVT share: logic, flops and tie cells.
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { lappend cells $inst }
    }
    return $cells
}

# Stops if the SLVT share of the standard cells is over the cap.
proc check_slvt_share {cap} {
    set cells [logic_cells]
    set slvt 0
    foreach inst $cells {
        if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    set share [expr {double($slvt) / [llength $cells]}]
    puts [format "SLVT share: %d of %d cells (%.1f%%)" $slvt [llength $cells] [expr {100 * $share}]]
    if {$share > $cap} {
        error [format "SLVT share %.1f%% is over the cap of %.0f%%" [expr {100 * $share}] [expr {100 * $cap}]]
    }
    return $share
}

# SLVT on the most critical loop cells up to the budget share of all standard
# cells, LVT on clock gates. SLVT cells that synthesis chose elsewhere stay,
# because they sit on paths (flush compare, counters) that miss without them;
# the cap is checked over all cells.
proc apply_vt_plan {pattern budget cap} {
    set cells [logic_cells]
    set cone  [loop_cone $pattern]
    set limit [expr {int($budget * [llength $cells])}]
    set fast  {}
    foreach inst [lrange $cone 0 [expr {$limit - 1}]] { dict set fast $inst 1 }

    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[dict exists $fast $inst]} {
            swap_flavour $inst SL
        } elseif {[string match ICG* $master]} {
            swap_flavour $inst L
        }
    }
    puts "Threshold plan: [llength $cone] loop cells, the first [dict size $fast] in SLVT"
    return [check_slvt_share $cap]
}
