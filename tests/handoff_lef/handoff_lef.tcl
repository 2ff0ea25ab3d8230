#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# handoff_lef.tcl  Abstract pin shapes inside the macro outline
# -----------------------------------------------------------------------------
# Every RECT, POLYGON point and VIA point of each PIN's PORT must lie within
# the macro's SIZE, counted from its origin. A line inside a PORT that is not
# read fails the check. With -break outside the first pin shape is moved half
# across the south edge after reading, and the check must then fail.
# With -reference the outline and every pin (direction, use and shapes) must
# equal those of the reference abstract. With -break pin the first pin shape
# of the abstract under test is moved by one 48 nm track in x after reading,
# and the comparison must then fail.

proc fail { message } {
  puts "handoff lef: FAIL, $message"
  exit 1
}

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set options(-lef)       [file join $root build handoff phlox_iq.lef]
set options(-reference) ""
set options(-break)     none
foreach { option value } $argv {
  if { ![info exists options($option)] || $value eq "" } {
    fail "unknown option $option"
  }
  set options($option) $value
}
if { $options(-break) ni {none outside pin} } {
  fail "unknown -break $options(-break)"
}
if { $options(-break) eq "pin" && $options(-reference) eq "" } {
  fail "-break pin needs -reference"
}
foreach option {-lef -reference} {
  if { $options($option) ne "" && ![file isfile $options($option)] } {
    fail "$options($option) is missing"
  }
}

# =============================================================================
# Abstract reader
# =============================================================================
# Returns a dict of sizes (macro: width height), shapes ({macro pin layer x0
# y0 x1 y1} each, points as zero boxes), declared (macro pin), outlines
# (macro: FOREIGN, CLASS, SITE, SYMMETRY, ORIGIN and SIZE) and properties
# (macro pin: DIRECTION, USE and SHAPE).
proc read_abstract { path } {
  set sizes      {}
  set shapes     {}
  set declared   {}
  set outlines   {}
  set properties {}
  set macro  ""
  set pin    ""
  set port   0
  set layer  ""
  set number {(-?[0-9.]+)}

  set stream [open $path r]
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
        fail "line $line_number of a PORT in $path is not read: $line"
      }
    } elseif { [regexp {^MACRO\s+(\S+)$} $line -> macro] } {
      dict set sizes $macro {}
      dict set outlines $macro {}
    } elseif { $macro ne "" && $pin eq "" && [regexp {^(FOREIGN|CLASS|SYMMETRY|SITE)\s+(.*?)\s*;$} $line -> keyword value] } {
      dict set outlines $macro $keyword [regsub -all {\s+} [string trim $value] " "]
    } elseif { $macro ne "" && [regexp "^SIZE\\s+$number\\s+BY\\s+$number\\s*;\$" $line -> width height] } {
      dict set sizes $macro [list $width $height]
      dict set outlines $macro SIZE [format "%.4f %.4f" $width $height]
    } elseif { $macro ne "" && [regexp "^ORIGIN\\s+$number\\s+$number\\s*;\$" $line -> x y] } {
      if { $x != 0 || $y != 0 } {
        fail "line $line_number: $macro has its origin at $x $y, which the check does not handle"
      }
      dict set outlines $macro ORIGIN [format "%.4f %.4f" $x $y]
    } elseif { $macro ne "" && [regexp {^PIN\s+(\S+)$} $line -> pin] } {
      dict set declared "$macro $pin" 1
      dict set properties "$macro $pin" {}
    } elseif { $pin ne "" && [regexp {^(DIRECTION|USE|SHAPE)\s+(\S+)\s*;$} $line -> keyword value] } {
      dict set properties "$macro $pin" $keyword $value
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
    fail "no MACRO in $path"
  }
  if { [llength $shapes] == 0 } {
    fail "no pin shapes in $path"
  }
  return [dict create sizes $sizes shapes $shapes declared $declared outlines $outlines properties $properties]
}

# Pins of an abstract as macro pin: properties and the sorted shape list,
# each shape written to 0.1 nm
proc pin_table { abstract } {
  set table {}
  dict for { key values } [dict get $abstract properties] {
    dict set table $key [list $values {}]
  }
  set boxes {}
  foreach shape [dict get $abstract shapes] {
    lassign $shape macro pin layer x0 y0 x1 y1
    dict lappend boxes "$macro $pin" [format "%s %.4f %.4f %.4f %.4f" $layer \
                                        [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] \
                                        [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
  }
  dict for { key list } $boxes {
    set values [expr { [dict exists $table $key] ? [lindex [dict get $table $key] 0] : {} }]
    dict set table $key [list $values [lsort $list]]
  }
  return $table
}

set abstract [read_abstract $options(-lef)]
set sizes    [dict get $abstract sizes]
set shapes   [dict get $abstract shapes]
set declared [dict get $abstract declared]

# Generated bad input
if { $options(-break) eq "outside" } {
  lassign [lindex $shapes 0] macro pin layer x0 y0 x1 y1
  set shift [expr { -($y0 + $y1) / 2.0 }]
  lset shapes 0 [list $macro $pin $layer $x0 [expr { $y0 + $shift }] $x1 [expr { $y1 + $shift }]]
  puts "handoff lef: $pin of $macro moved half across the south edge"
} elseif { $options(-break) eq "pin" } {
  lassign [lindex $shapes 0] macro pin layer x0 y0 x1 y1
  set step [expr { $x0 >= 0.048 ? -0.048 : 0.048 }]
  lset shapes 0 [list $macro $pin $layer [expr { $x0 + $step }] $y0 [expr { $x1 + $step }] $y1]
  dict set abstract shapes $shapes
  puts [format "handoff lef: %s of %s moved %+.3f um in x" $pin $macro $step]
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

# =============================================================================
# Outline and pins against the reference
# =============================================================================
if { $options(-reference) ne "" } {
  set reference [read_abstract $options(-reference)]
  set differences {}

  set outlines [dict get $abstract outlines]
  set reference_outlines [dict get $reference outlines]
  foreach macro [lsort -unique [concat [dict keys $outlines] [dict keys $reference_outlines]]] {
    if { ![dict exists $outlines $macro] } {
      lappend differences "macro $macro is missing"
      continue
    }
    if { ![dict exists $reference_outlines $macro] } {
      lappend differences "macro $macro is not in the reference"
      continue
    }
    set ours [dict get $outlines $macro]
    set theirs [dict get $reference_outlines $macro]
    foreach keyword [lsort -unique [concat [dict keys $ours] [dict keys $theirs]]] {
      set value [expr { [dict exists $ours $keyword] ? [dict get $ours $keyword] : "none" }]
      set expected [expr { [dict exists $theirs $keyword] ? [dict get $theirs $keyword] : "none" }]
      if { $value ne $expected } {
        lappend differences "$macro $keyword $value, reference $expected"
      }
    }
  }

  set table [pin_table $abstract]
  set reference_table [pin_table $reference]
  set changed_pins {}
  foreach key [lsort -unique [concat [dict keys $table] [dict keys $reference_table]]] {
    lassign $key macro pin
    if { ![dict exists $table $key] } {
      lappend differences "pin $pin of $macro is missing"
      lappend changed_pins $pin
      continue
    }
    if { ![dict exists $reference_table $key] } {
      lappend differences "pin $pin of $macro is not in the reference"
      lappend changed_pins $pin
      continue
    }
    lassign [dict get $table $key] values boxes
    lassign [dict get $reference_table $key] expected_values expected_boxes
    set changed 0
    foreach keyword [lsort -unique [concat [dict keys $values] [dict keys $expected_values]]] {
      set value [expr { [dict exists $values $keyword] ? [dict get $values $keyword] : "none" }]
      set expected [expr { [dict exists $expected_values $keyword] ? [dict get $expected_values $keyword] : "none" }]
      if { $value ne $expected } {
        lappend differences "pin $pin $keyword $value, reference $expected"
        set changed 1
      }
    }
    if { $boxes ne $expected_boxes } {
      set extra {}
      foreach box $boxes {
        if { $box ni $expected_boxes } {
          lappend extra $box
        }
      }
      set lacking {}
      foreach box $expected_boxes {
        if { $box ni $boxes } {
          lappend lacking $box
        }
      }
      lappend differences "pin $pin shapes [llength $boxes], reference [llength $expected_boxes]:\
 new {[lrange $extra 0 1]}, gone {[lrange $lacking 0 1]}"
      set changed 1
    }
    if { $changed } {
      lappend changed_pins $pin
    }
  }

  foreach difference [lrange $differences 0 9] {
    puts "handoff lef: differs, $difference"
  }
  puts "handoff lef: against [file tail $options(-reference)]: [dict size $reference_table] reference pins,\
 [dict size $table] pins, [llength [lsort -unique $changed_pins]] differ, [llength $differences] differences"
  if { [llength $differences] > 0 } {
    fail "the abstract differs from $options(-reference)"
  }
}
puts "handoff lef: PASS"
