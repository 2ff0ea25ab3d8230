# -----------------------------------------------------------------------------
# bump_pins.tcl  Supply pins of the abstract at the bump sites
# -----------------------------------------------------------------------------
# Sourced by handoff.tcl on the final database, which is not saved again. The
# pins of VDD and VSS become the M8 and M9 straps of each net under each pad
# of its own rail, so the abstract shows where the package's bumps land.
source flow/settings/pdn.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pin_layers {M8 M9}

# =============================================================================
# Mesh straps
# =============================================================================
set straps {}
foreach rail {VDD VSS} {
    dict set straps $rail {}
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} continue
            dict lappend straps $rail [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# =============================================================================
# Bump sites
# =============================================================================
# The same array as the bump feed points of the IR check: sites at
# (bump_first_x, bump_first_y) plus multiples of bump_pitch from the die
# origin, VDD where the two indices add up to an even number. A pad is
# clipped to the die.
set pitch [expr {round($bump_pitch * $units)}]
set first_x [expr {round($bump_first_x * $units)}]
set first_y [expr {round($bump_first_y * $units)}]
set half  [expr {round($pad_size * $units / 2)}]
set sites {}
for {set i 0} {[$die xMin] + $first_x + $i * $pitch <= [$die xMax]} {incr i} {
    for {set j 0} {[$die yMin] + $first_y + $j * $pitch <= [$die yMax]} {incr j} {
        set x [expr {[$die xMin] + $first_x + $i * $pitch}]
        set y [expr {[$die yMin] + $first_y + $j * $pitch}]
        set rail [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        lappend sites [list $rail $x $y \
            [expr {max($x - $half, [$die xMin])}] [expr {max($y - $half, [$die yMin])}] \
            [expr {min($x + $half, [$die xMax])}] [expr {min($y + $half, [$die yMax])}]]
    }
}

# =============================================================================
# Pins
# =============================================================================
foreach rail {VDD VSS} {
    foreach bpin [[$block findBTerm $rail] getBPins] {
        odb::dbBPin_destroy $bpin
    }
}

set pin_boxes {VDD {} VSS {}}
foreach site $sites {
    lassign $site rail x y pad_x0 pad_y0 pad_x1 pad_y1
    set boxes {}
    foreach strap [dict get $straps $rail] {
        lassign $strap layer x0 y0 x1 y1
        set x0 [expr {max($x0, $pad_x0)}]
        set y0 [expr {max($y0, $pad_y0)}]
        set x1 [expr {min($x1, $pad_x1)}]
        set y1 [expr {min($y1, $pad_y1)}]
        if {$x0 < $x1 && $y0 < $y1} { lappend boxes [list $layer $x0 $y0 $x1 $y1] }
    }
    set layers [lsort -unique [lmap box $boxes { lindex $box 0 }]]
    if {$layers ne $pin_layers} {
        error [format "bump_pins: %s site at (%.1f, %.1f) um has straps of its net on %s only" \
            $rail [expr {double($x) / $units}] [expr {double($y) / $units}] $layers]
    }
    set bpin [odb::dbBPin_create [$block findBTerm $rail]]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        dict lappend pin_boxes $rail $box
    }
    $bpin setPlacementStatus FIRM
}
puts [format "bump_pins: %d sites, %d VDD and %d VSS pin shapes on %s" [llength $sites] \
    [llength [dict get $pin_boxes VDD]] [llength [dict get $pin_boxes VSS]] $pin_layers]

# =============================================================================
# Agreement with the IR check's feed points
# =============================================================================
# The generator of the IR check's bump feed points reads the same DEF. Every
# point it gives must lie on an M9 pin of its rail, and it must find as many
# bumps as there are sites, or the abstract and the IR sign-off disagree.
set sources [exec tclsh scripts/bump_sources.tcl [file rootname $::env(STAGE_IN)].def]
if {![regexp {(\d+) bumps} $sources -> bump_count] || $bump_count != [llength $sites]} {
    error "bump_pins: scripts/bump_sources.tcl finds [expr {[info exists bump_count] ? $bump_count : "no"}] bumps, the abstract [llength $sites] sites"
}
set rail ""
set checked 0
foreach line [split $sources "\n"] {
    if {[regexp {^(VDD|VSS) = \[} $line -> rail]} continue
    if {![regexp {\["(\S+)", (\S+), (\S+)\]} $line -> layer x y]} continue
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    set inside 0
    foreach box [dict get $pin_boxes $rail] {
        lassign $box box_layer x0 y0 x1 y1
        if {$box_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        error [format "bump_pins: %s feed point (%.3f, %.3f) um on %s lies on no pin of the abstract" \
            $rail [expr {double($x) / $units}] [expr {double($y) / $units}] $layer]
    }
    incr checked
}
if {$checked == 0} {
    error "bump_pins: scripts/bump_sources.tcl gave no feed points"
}
puts "bump_pins: all $checked feed points of the IR check lie on the pins"
