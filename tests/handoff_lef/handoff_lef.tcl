#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# handoff_lef.tcl  Abstract pin shapes inside the macro outline
# -----------------------------------------------------------------------------
# Every RECT, POLYGON point and VIA point of each PIN's PORT must lie within
# the macro's SIZE, counted from its origin. A line inside a PORT that is not
# read fails the check. With -break outside the first pin shape is moved half
# across the south edge after reading, and the check must then fail.

proc fail { message } {
  puts "handoff lef: FAIL, $message"
  exit 1
}

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set options(-lef)   [file join $root build handoff phlox_iq.lef]
set options(-break) none
foreach { option value } $argv {
  if { ![info exists options($option)] || $value eq "" } {
    fail "unknown option $option"
  }
  set options($option) $value
}
if { $options(-break) ni {none outside} } {
  fail "unknown -break $options(-break)"
}
if { ![file isfile $options(-lef)] } {
  fail "$options(-lef) is missing"
}

# =============================================================================
# Shapes of each pin
# =============================================================================
# shapes: {macro pin layer x0 y0 x1 y1} for each shape, points as zero boxes
set sizes  {}
set shapes {}
set declared {}
set macro  ""
set pin    ""
set port   0
set layer  ""
set number {(-?[0-9.]+)}

set stream [open $options(-lef) r]
set line_number 0
while { [gets $stream line] >= 0 } {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if { $line eq "" } {
    continue
  }
  if { $port } {
    if { $line eq "END" } {
      set port 0
    } elseif { [regexp {^LAYER\s+(\S+)} $line -> layer] } {
    } elseif { [regexp "^RECT\\s+(?:MASK\\s+\[0-9\]+\\s+)?$number\\s+$number\\s+$number\\s+$number\\s*;\$" $line -> x0 y0 x1 y1] } {
      lappend shapes [list $macro $pin $layer $x0 $y0 $x1 $y1]
    } elseif { [regexp "^POLYGON\\s+(?:MASK\\s+\[0-9\]+\\s+)?(\[-0-9. \]+);\$" $line -> points] } {
      foreach { x y } $points {
        lappend shapes [list $macro $pin $layer $x $y $x $y]
      }
    } elseif { [regexp "^VIA\\s+(?:MASK\\s+\[0-9\]+\\s+)?$number\\s+$number\\s+\\S+\\s*;\$" $line -> x y] } {
      lappend shapes [list $macro $pin via $x $y $x $y]
    } else {
      fail "line $line_number of a PORT is not read: $line"
    }
  } elseif { [regexp {^MACRO\s+(\S+)$} $line -> macro] } {
    dict set sizes $macro {}
  } elseif { $macro ne "" && [regexp "^SIZE\\s+$number\\s+BY\\s+$number\\s*;\$" $line -> width height] } {
    dict set sizes $macro [list $width $height]
  } elseif { $macro ne "" && [regexp "^ORIGIN\\s+$number\\s+$number\\s*;\$" $line -> x y] } {
    if { $x != 0 || $y != 0 } {
      fail "line $line_number: $macro has its origin at $x $y, which the check does not handle"
    }
  } elseif { $macro ne "" && [regexp {^PIN\s+(\S+)$} $line -> pin] } {
    dict set declared "$macro $pin" 1
  } elseif { $pin ne "" && $line eq "PORT" } {
    set port 1
  } elseif { [regexp {^END\s+(\S+)$} $line -> name] } {
    if { $name eq $pin } {
      set pin ""
    } elseif { $name eq $macro } {
      set macro ""
    }
  }
}
close $stream

if { [dict size $sizes] == 0 } {
  fail "no MACRO in $options(-lef)"
}
if { [llength $shapes] == 0 } {
  fail "no pin shapes in $options(-lef)"
}

# Generated bad input
if { $options(-break) eq "outside" } {
  lassign [lindex $shapes 0] macro pin layer x0 y0 x1 y1
  set shift [expr { -($y0 + $y1) / 2.0 }]
  lset shapes 0 [list $macro $pin $layer $x0 [expr { $y0 + $shift }] $x1 [expr { $y1 + $shift }]]
  puts "handoff lef: $pin of $macro moved half across the south edge"
}

# =============================================================================
# Shapes against the outline
# =============================================================================
set outside {}
set pins {}
foreach shape $shapes {
  lassign $shape macro pin layer x0 y0 x1 y1
  dict set pins "$macro $pin" 1
  if { [llength [dict get $sizes $macro]] != 2 } {
    fail "$macro has no SIZE"
  }
  lassign [dict get $sizes $macro] width height
  if { min($x0, $x1) < 0 || min($y0, $y1) < 0 || max($x0, $x1) > $width || max($y0, $y1) > $height } {
    lappend outside $pin
    puts [format "handoff lef: %s %s %s (%.3f %.3f) (%.3f %.3f) lies outside %s by %s um" \
            $macro $pin $layer $x0 $y0 $x1 $y1 $width $height]
  }
}

set bare {}
foreach key [dict keys $declared] {
  if { ![dict exists $pins $key] } {
    lappend bare [lindex $key 1]
  }
}
set outside [lsort -unique $outside]
puts "handoff lef: [dict size $declared] pins, [llength $shapes] shapes, [llength $outside] pins not wholly inside the macro"
if { [llength $bare] > 0 } {
  fail "[join $bare { }] without a shape"
}
if { [llength $outside] > 0 } {
  fail "[join $outside { }] outside the macro"
}
puts "handoff lef: PASS"
