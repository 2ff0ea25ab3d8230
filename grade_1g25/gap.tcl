# -----------------------------------------------------------------------------
# gap.tcl  Failing endpoints of a routed database, by class
# -----------------------------------------------------------------------------
# Times STAGE_IN at the slow corner with the mode constraints in STAGE_SDC,
# parasitics extracted afresh and clocks propagated, and writes every setup
# endpoint with negative slack into STAGE_OUT: endpoints.tsv (slack, class,
# endpoint, startpoint), classes.txt (count and worst slack of each class of
# the 1.25 GHz plan) and stems.txt (the same by endpoint name with its bit and
# queue indices folded, for classes that the plan does not name), and
# paths.txt, the worst path of the three worst stems of each class;
# class_worst.txt and class_paths.txt give each class's worst slack and path
# whether it fails or not.
set stage_corners {slow}
source flow/settings/floorplan.tcl
source flow/settings/place.tcl
source flow/setup.tcl
source flow/report.tcl

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $stage_sdc
read_extracted_parasitics $out_dir

# Classes in the order of the plan's table; the first that matches binds.
set classes {
    loop        "wakeup loop into fast_ready"
    sram        "R-stage select to the SRAM read address and enable"
    ready_table "flush state to the ready table's recent_valid"
    slow        "slow-source ready update into slow_ready"
    dispatch    "disp_pred_last input to the dispatch flags"
    rest        "late-wake flags, credits, flush_rob, issue and training valid, other"
}

proc pin_owner {pin} {
    set inst [get_property $pin instance]
    if {$inst eq "" || [get_full_name $inst] eq ""} { return [list [get_full_name $pin] port] }
    return [list [get_full_name $inst] [get_property $inst ref_name]]
}

proc class_of {end master start} {
    if {[string match *fast_ready* $end]}    { return loop }
    if {[string match fakeregfile* $master]} { return sram }
    if {[string match *recent_valid* $end]}  { return ready_table }
    if {[string match *slow_ready* $end]}    { return slow }
    if {[string match disp_pred_last* $start]} { return dispatch }
    if {[regexp {^u_dispatch\.slot_(equal|fast_bypass|slow_bypass)} $end]} { return dispatch }
    return rest
}

proc stem_of {name} {
    regsub -all {\[[0-9]+\]} $name {[]} name
    regsub -all {[0-9]+} $name {N} name
    regsub {\$_.*$} $name {} name
    return $name
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]
set rows {}
foreach path $paths {
    set slack [get_property $path slack]
    lassign [pin_owner [get_property $path endpoint]] end master
    lassign [pin_owner [get_property $path startpoint]] start -
    set end_pin [get_full_name [get_property $path endpoint]]
    lappend rows [list $slack [class_of $end $master $start] $end_pin $start]
}
set rows [lsort -real -index 0 $rows]

set stream [open $out_dir/endpoints.tsv w]
puts $stream "slack_ps\tclass\tendpoint\tstartpoint"
foreach row $rows { puts $stream [join [list [format %.1f [lindex $row 0]] {*}[lrange $row 1 end]] \t] }
close $stream

set count {}
set worst {}
set stems {}
foreach row $rows {
    lassign $row slack class end start
    dict incr count $class
    if {![dict exists $worst $class]} { dict set worst $class $slack }
    set stem [stem_of $end]
    if {![dict exists $stems $stem]} { dict set stems $stem [list 0 $slack $class] }
    lassign [dict get $stems $stem] n w c
    dict set stems $stem [list [incr n] $w $c]
}

set stream [open $out_dir/classes.txt w]
puts $stream [format "%-12s %9s %10s  %s" class endpoints "worst ps" description]
foreach {class text} $classes {
    set n [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    set w [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}]
    puts $stream [format "%-12s %9d %10s  %s" $class $n $w $text]
}
puts $stream [format "%-12s %9d %10s" total [llength $rows] \
    [expr {[llength $rows] ? [format %.1f [lindex $rows 0 0]] : "-"}]]
puts $stream [format "%-12s %9s %10.1f" "TNS ps" "" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $stream [format "%-12s %9s %10.1f" "hold WNS ps" "" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $stream

set stream [open $out_dir/stems.txt w]
puts $stream [format "%9s %10s %-12s %s" endpoints "worst ps" class stem]
foreach {stem entry} $stems {
    lassign $entry n w c
    puts $stream [format "%9d %10.1f %-12s %s" $n $w $c $stem]
}
close $stream

# The worst path of each class, and of each of its three worst stems
file delete $out_dir/paths.txt
set shown {}
foreach row $rows {
    lassign $row slack class end start
    set key "$class [stem_of $end]"
    if {[dict exists $shown $key] || [dict size [dict filter $shown key "$class *"]] >= 3} continue
    dict set shown $key 1
    report_checks -path_delay max -to [get_pins $end] -fields {slew cap fanout} -digits 1 >> $out_dir/paths.txt
}
# Worst slack of each named class whether it fails or not, with its path: the
# loop budget at 800 ps is read from the worst loop path.
set class_pins {
    loop        {u_queue*.fast_ready*/D}
    sram        {u_queue*.u_payload_*.u_macro/raddr_in* u_queue*.u_payload_*.u_macro/ren_in}
    ready_table {u_dispatch.u_ready_table.recent_valid*/D}
    slow        {u_queue*.slow_ready*/D}
    dispatch    {u_dispatch.slot_equal*/D u_dispatch.slot_fast_bypass*/D u_dispatch.slot_slow_bypass*/D}
    flush       {u_queue*.younger*/D}
}
set stream [open $out_dir/class_worst.txt w]
puts $stream [format "%-12s %10s  %s" class "worst ps" "worst endpoint"]
file delete $out_dir/class_paths.txt
foreach {class patterns} $class_pins {
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} { error "gap: no pin matches $patterns" }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    puts $stream [format "%-12s %10.1f  %s" $class [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1 >> $out_dir/class_paths.txt
}
puts $stream [format "%-12s %10.1f" "all, setup" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
close $stream

puts "gap: [llength $rows] failing endpoints"
exec cat $out_dir/class_worst.txt >@ stdout
exec cat $out_dir/classes.txt >@ stdout
