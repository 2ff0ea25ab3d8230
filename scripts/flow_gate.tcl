#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# flow_gate.tcl  Router DRC and slack gate of the routed flow
# -----------------------------------------------------------------------------
# Usage: tclsh scripts/flow_gate.tcl STAGE_DIR PENDING
#
# Fails on any router DRC marker, and on negative setup or hold slack of the
# last routed stage unless the pending list has a row for it (flow_setup or
# flow_hold). A missing report or an unparsed figure fails.

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/flow_gate.tcl STAGE_DIR PENDING"
    exit 2
}
lassign $argv stage pending

# =============================================================================
# Inputs
# =============================================================================
foreach file [list $stage/summary.txt $stage/drc.rpt $pending] {
    if {![file exists $file]} {
        puts "flow gate: FAIL, $file is missing"
        exit 1
    }
}

set figures {}
set stream [open $stage/summary.txt r]
while {[gets $stream line] >= 0} {
    if {[regexp {^(setup WNS|hold WNS) ps\s+(-?[0-9.]+)$} $line -> name value]} {
        dict set figures $name $value
    }
}
close $stream
foreach name {{setup WNS} {hold WNS}} {
    if {![dict exists $figures $name]} {
        puts "flow gate: FAIL, no '$name' line in $stage/summary.txt"
        exit 1
    }
}

set stream [open $stage/drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

set rows {}
set stream [open $pending r]
while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+\S} $line -> key]} { lappend rows $key }
}
close $stream

# =============================================================================
# Gate
# =============================================================================
set failed 0
puts [format "router DRC markers %d" $markers]
if {$markers > 0} { set failed 1 }

foreach {name key} {{setup WNS} flow_setup {hold WNS} flow_hold} {
    set value [dict get $figures $name]
    set listed [expr {$key in $rows}]
    puts [format "%-9s %8.1f ps%s" $name $value [expr {$listed ? "  (listed as $key)" : ""}]]
    if {$value < 0 && !$listed} { set failed 1 }
}

puts "flow gate: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
