# -----------------------------------------------------------------------------
# report.tcl  Timing, loop path and region density reports
# -----------------------------------------------------------------------------

# =============================================================================
# Timing at the slow corner
# =============================================================================
proc report_stage_timing {dir} {
    global path_count
    file mkdir $dir
    report_checks -path_delay max -group_path_count $path_count -fields {slew cap fanout} \
        -digits 1 > $dir/setup.txt
    report_checks -path_delay min -group_path_count $path_count -digits 1 > $dir/hold.txt

    # Clock gate enables, and scan flops once they are in.
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} {
        report_checks -path_delay max -to [get_pins -of_objects $gates -filter "name == ENA"] \
            -digits 1 > $dir/clock_gates.txt
    }
    set scan [get_cells -quiet -filter "ref_name =~ SDFH*" *]
    if {[llength $scan]} {
        report_checks -path_delay max -to [get_pins -of_objects $scan -filter "name == D"] \
            -digits 1 > $dir/scan_flops.txt
    }

    set summary [open $dir/summary.txt w]
    puts $summary [format "%-24s %12s" "figure" "value"]
    puts $summary [format "%-24s %12.1f" "setup WNS ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $summary [format "%-24s %12.1f" "setup TNS ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $summary [format "%-24s %12.1f" "hold WNS ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $summary [format "%-24s %12d" "setup violations" [sta::endpoint_violation_count max]]
    puts $summary [format "%-24s %12.1f" "cell area um2" [cell_area]]
    close $summary
}

proc cell_area {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# =============================================================================
# Wakeup and select loop
# =============================================================================
# Ready to ready paths from the middle of the fast bus to the strips at the
# south and north ends.
proc report_loop_paths {dir register sources targets} {
    file mkdir $dir
    set report $dir/loop.txt
    file delete $report
    foreach source $sources {
        foreach target $targets {
            set from [get_cells -quiet $source.$register]
            set to   [get_cells -quiet $target.$register]
            if {![llength $from] || ![llength $to]} {
                error "no loop registers in $source or $target"
            }
            set to_pins [get_pins -of_objects $to -filter "direction == input"]
            report_checks -path_delay max -from $from -to $to_pins -fields {slew cap fanout} \
                -digits 1 >> $report
        }
    }
}

# =============================================================================
# Density by floorplan region
# =============================================================================
proc add_to {name key value} {
    upvar $name table
    if {[dict exists $table $key]} { set value [expr {[dict get $table $key] + $value}] }
    dict set table $key $value
}

# Standard cell area over free row area in each strip and column of the
# floorplan, counting each cell at its centre.
proc report_region_density {file} {
    global dispatch_width strips
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_margin [expr {[$core xMin] / double($dbu)}]
    set core_width  [expr {[$core dx] / double($dbu)}]
    set core_height [expr {[$core dy] / double($dbu)}]

    # The SRAM column spans the placed macros.
    set sram_x0 $core_width
    set sram_x1 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set sram_x0 [expr {min($sram_x0, [[$inst getBBox] xMin] / double($dbu))}]
        set sram_x1 [expr {max($sram_x1, [[$inst getBBox] xMax] / double($dbu))}]
    }
    set columns [list \
        dispatch $core_margin [expr {$core_margin + $dispatch_width}] \
        entry    [expr {$core_margin + $dispatch_width}] $sram_x0 \
        sram     $sram_x0 $sram_x1 \
        issue    $sram_x1 [expr {$core_margin + $core_width}]]
    set strip_height [expr {$core_height / [llength $strips]}]

    # Free area is the rows' area, as rows stop at the macros.
    set free {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set strip [expr {min(int(($y - $core_margin) / $strip_height), [llength $strips] - 1)}]
        foreach {name x0 x1} $columns {
            set left  [expr {max([$box xMin] / double($dbu), $x0)}]
            set right [expr {min([$box xMax] / double($dbu), $x1)}]
            if {$right > $left} {
                add_to free "$strip $name" [expr {($right - $left) * [$box dy] / double($dbu)}]
            }
        }
    }

    set used {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set strip [expr {min(int(($y - $core_margin) / $strip_height), [llength $strips] - 1)}]
        foreach {name x0 x1} $columns {
            if {$x >= $x0 && $x < $x1} {
                add_to used "$strip $name" \
                    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
                break
            }
        }
    }

    set out [open $file w]
    puts $out [format "%-10s %10s %10s %10s %10s" strip dispatch entry sram issue]
    for {set strip [expr {[llength $strips] - 1}]} {$strip >= 0} {incr strip -1} {
        set line [format "%-10s" [lindex $strips $strip]]
        foreach {name x0 x1} $columns {
            set key "$strip $name"
            if {[dict exists $free $key] && [dict get $free $key] > 0} {
                set fill [expr {100.0 * ([dict exists $used $key] ? [dict get $used $key] : 0) / [dict get $free $key]}]
                append line [format " %9.1f%%" $fill]
            } else {
                append line [format " %10s" -]
            }
        }
        puts $out $line
    }
    close $out
}

# =============================================================================
# Clock arrival at the sinks
# =============================================================================
# Rising-edge arrival at a clock pin, midway between early and late, as the
# port budgets count it; empty where the clock does not reach.
proc sink_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# Arrival at every register and SRAM clock pin of the clock at one corner,
# against the insertion window; SRAM pins are listed one by one. Clock gates
# are no sinks.
proc report_sink_latency {file clock corner window} {
    lassign $window low high
    set registers {}
    set srams {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set cell [get_cells -of_objects $pin]
        set gates_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gates_clock 1 }
        }
        if {$gates_clock} continue
        set time [sink_arrival $pin $corner $clock]
        if {$time ne ""} { lappend registers $time }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {![sta::is_clock $pin]} continue
            set time [sink_arrival $pin $corner $clock]
            if {$time ne ""} { lappend srams [list [get_full_name $pin] $time] }
        }
    }
    set all [concat $registers [lmap entry $srams { lindex $entry 1 }]]
    if {![llength $all]} { error "no clock pin of $clock has an arrival at $corner" }
    set outside 0
    foreach time $all { if {$time < $low || $time > $high} { incr outside } }

    set out [open $file w]
    puts $out [format "%-28s %10s" "clock $clock at $corner" ps]
    puts $out [format "%-28s %10d" "register clock pins" [llength $registers]]
    puts $out [format "%-28s %10d" "SRAM clock pins" [llength $srams]]
    puts $out [format "%-28s %10.1f" "earliest" [tcl::mathfunc::min {*}$all]]
    puts $out [format "%-28s %10.1f" "latest" [tcl::mathfunc::max {*}$all]]
    puts $out [format "%-28s %10.1f" "mean" [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
    puts $out [format "%-28s %10.1f" "spread" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    puts $out [format "%-28s %10d" "outside $low to $high" $outside]
    puts $out ""
    foreach entry [lsort -index 0 $srams] {
        puts $out [format "%-50s %8.1f" {*}$entry]
    }
    close $out
}

# =============================================================================
# Routing demand by layer and floorplan column
# =============================================================================
# Global routing guides along each layer's own direction, over the tracks
# that the column offers on that layer. A guide that ends in a via counts one
# gcell, so short nets read a little high.
proc report_layer_usage {file} {
    global dispatch_width
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set x0    [$core xMin]

    set sram_x0 [$core xMax]
    set sram_x1 [$core xMin]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set sram_x0 [expr {min($sram_x0, [[$inst getBBox] xMin])}]
        set sram_x1 [expr {max($sram_x1, [[$inst getBBox] xMax])}]
    }
    set columns [list dispatch $x0 [expr {$x0 + int($dispatch_width * $dbu)}] \
        entry [expr {$x0 + int($dispatch_width * $dbu)}] $sram_x0 \
        sram $sram_x0 $sram_x1 issue $sram_x1 [$core xMax]]
    set height [$core dy]

    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} { lappend layers $layer }
    }

    set used {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set name [[$guide getLayer] getName]
            set vertical [expr {[[$guide getLayer] getDirection] eq "VERTICAL"}]
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach {column left right} $columns {
                if {$middle < $left || $middle >= $right} continue
                set length [expr {$vertical ? [$box dy] : [$box dx]}]
                dict incr used "$name $column" $length
            }
        }
    }

    set out [open $file w]
    puts $out [format "%-6s %10s %10s %10s %10s" layer dispatch entry sram issue]
    foreach layer $layers {
        set name  [$layer getName]
        set pitch [$layer getPitch]
        set line [format "%-6s" $name]
        foreach {column left right} $columns {
            if {[$layer getDirection] eq "VERTICAL"} {
                set supply [expr {double($right - $left) / $pitch * $height}]
            } else {
                set supply [expr {double($height) / $pitch * ($right - $left)}]
            }
            set demand [expr {[dict exists $used "$name $column"] ? [dict get $used "$name $column"] : 0}]
            append line [format " %9.1f%%" [expr {100.0 * $demand / $supply}]]
        }
        puts $out $line
    }
    close $out
}
