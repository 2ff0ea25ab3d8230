#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# bump_sources.tcl  Supply bump feed points for the sign-off configuration
# -----------------------------------------------------------------------------
# Usage: tclsh scripts/bump_sources.tcl PLACED.def [FIRST_X FIRST_Y] > sources.toml
#
# FIRST_X and FIRST_Y move the array's first site for grid studies; the
# sign-off's sources use the origin of the grid settings.
#
# The bump array comes from the grid settings. Each bump becomes feed points
# on the M9 straps of its own net under its pad, spaced one strap width
# apart so that their squares tile the straps. A bump with no strap of its
# net under its pad is an error, because the ir check would then be fed from
# fewer bumps than the package has.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings pdn.tcl]
set strap_layer  M9

if {[llength $argv] != 1 && [llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/bump_sources.tcl PLACED.def \[FIRST_X FIRST_Y\]"
    exit 2
}
set def_file [lindex $argv 0]
if {[llength $argv] == 3} {
    lassign [lrange $argv 1 2] bump_first_x bump_first_y
    if {![string is double -strict $bump_first_x] || ![string is double -strict $bump_first_y]} {
        puts stderr "bump_sources: the first site must be two numbers in um"
        exit 2
    }
}

# =============================================================================
# Read the DEF
# =============================================================================
set stream [open $def_file r]
set units ""
set die {}
set net ""
set in_special 0
set straps {}
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS\s+(\d+)} $line -> value]} {
        set units $value
    } elseif {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*SPECIALNETS\s} $line]} {
        set in_special 1
    } elseif {[regexp {^\s*END SPECIALNETS} $line]} {
        break
    } elseif {$in_special} {
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net $name
        }
        if {[regexp "(?:ROUTED|NEW)\\s+$strap_layer\\s+(\\d+)\\s.*STRIPE\\s+\\(\\s*(-?\\d+)\\s+(-?\\d+)\\s*\\)\\s*\\(\\s*(\\S+)\\s+(\\S+)\\s*\\)" \
                $line -> width x0 y0 x1 y1]} {
            if {$x1 eq "*"} { set x1 $x0 }
            if {$y1 eq "*"} { set y1 $y0 }
            lappend straps [list $net $width $x0 $y0 $x1 $y1]
        }
    }
}
close $stream

if {$units eq "" || [llength $die] != 4} {
    puts stderr "bump_sources: $def_file has no UNITS or DIEAREA"
    exit 1
}
if {[llength $straps] == 0} {
    puts stderr "bump_sources: $def_file has no $strap_layer straps in SPECIALNETS"
    exit 1
}

# =============================================================================
# Feed points under each pad
# =============================================================================
lassign [lmap value $die { expr {double($value) / $units} }] die_x0 die_y0 die_x1 die_y1
set half [expr {$pad_size / 2.0}]

# Points one strap width apart along the part of the strap under the pad
proc strap_points {strap units cx cy half} {
    lassign $strap net width x0 y0 x1 y1
    lassign [lmap value [list $width $x0 $y0 $x1 $y1] { expr {double($value) / $units} }] width x0 y0 x1 y1
    set step $width
    set points {}
    if {$x0 == $x1} {
        if {abs($x0 - $cx) > $half} { return {} }
        set low  [expr {max(min($y0, $y1), $cy - $half)}]
        set high [expr {min(max($y0, $y1), $cy + $half)}]
        for {set y [expr {$low + $step / 2.0}]} {$y < $high} {set y [expr {$y + $step}]} {
            lappend points [list $x0 $y]
        }
    } elseif {$y0 == $y1} {
        if {abs($y0 - $cy) > $half} { return {} }
        set low  [expr {max(min($x0, $x1), $cx - $half)}]
        set high [expr {min(max($x0, $x1), $cx + $half)}]
        for {set x [expr {$low + $step / 2.0}]} {$x < $high} {set x [expr {$x + $step}]} {
            lappend points [list $x $y0]
        }
    }
    return $points
}

set errors {}
set bumps {}
array set sources {VDD {} VSS {}}
for {set i 0} {$die_x0 + $bump_first_x + $i * $bump_pitch <= $die_x1} {incr i} {
    for {set j 0} {$die_y0 + $bump_first_y + $j * $bump_pitch <= $die_y1} {incr j} {
        set cx [expr {$die_x0 + $bump_first_x + $i * $bump_pitch}]
        set cy [expr {$die_y0 + $bump_first_y + $j * $bump_pitch}]
        set rail [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set points {}
        foreach strap $straps {
            if {[lindex $strap 0] ne $rail} continue
            lappend points {*}[strap_points $strap $units $cx $cy $half]
        }
        if {[llength $points] == 0} {
            lappend errors [format "%s bump at (%.1f, %.1f) um has no %s strap of its net under its pad" $rail $cx $cy $strap_layer]
            continue
        }
        lappend bumps [list $rail $cx $cy [llength $points]]
        lappend sources($rail) {*}$points
    }
}

if {[llength $errors] > 0} {
    foreach error $errors {
        puts stderr "bump_sources: $error"
    }
    puts stderr "bump_sources: [llength $errors] of [expr {[llength $errors] + [llength $bumps]}] bumps can't be fed"
    exit 1
}

# =============================================================================
# TOML
# =============================================================================
puts "# Generated by scripts/bump_sources.tcl from the placed DEF; do not edit."
puts [format "# %d bumps on a %.0f um checkerboard, %.0f um pads, feed points on %s." \
    [llength $bumps] $bump_pitch $pad_size $strap_layer]
puts {[power.sources]}
foreach rail {VDD VSS} {
    set items [lmap point $sources($rail) { format {["%s", %.3f, %.3f]} $strap_layer {*}$point }]
    puts "$rail = \["
    foreach item $items {
        puts "    $item,"
    }
    puts "\]"
}
