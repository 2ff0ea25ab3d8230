# -----------------------------------------------------------------------------
# report.tcl  Timing, loop path and region density reports
# -----------------------------------------------------------------------------

# =============================================================================
# Timing at the slow corner
# =============================================================================
proc report_stage_timing {dir} {
    global path_count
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
