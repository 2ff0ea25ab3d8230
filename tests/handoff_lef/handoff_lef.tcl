#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# handoff_lef.tcl  Abstract pins against outline, reference and layout
# -----------------------------------------------------------------------------
# Every RECT, POLYGON point and VIA point of each PIN's PORT must lie within
# the macro's SIZE, counted from its origin. A line inside a PORT that is not
# read fails the check. With -break outside the first pin shape is moved half
# across the south edge after reading, and the check must then fail.
# With -reference the outline and every pin (direction, use and shapes) must
# equal those of the reference abstract. With -break pin the first pin shape
# of the abstract under test is moved by one 48 nm track in x after reading,
# and the comparison must then fail.
# With -def every signal pin must have exactly the shapes of the routed DEF's
# pin, and -break defpin moves the first signal pin shape by one track. With
# -order every signal pin must keep the edge and the rank along it that it has
# in the reference, an abstract or a DEF, and -break order swaps two
# neighbouring pins.

proc fail { message } {
  puts "handoff lef: FAIL, $message"
  exit 1
}

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set options(-lef)       [file join $root build handoff phlox_iq.lef]
set options(-reference) ""
set options(-def)       ""
set options(-order)     ""
set options(-break)     none
foreach { option value } $argv {
  if { ![info exists options($option)] || $value eq "" } {
    fail "unknown option $option"
  }
  set options($option) $value
}
if { $options(-break) ni {none outside pin defpin order} } {
  fail "unknown -break $options(-break)"
}
foreach { mode option } {pin -reference defpin -def order -order} {
  if { $options(-break) eq $mode && $options($option) eq "" } {
    fail "-break $mode needs $option"
  }
}
foreach option {-lef -reference -def -order} {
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

# Supply pins are those with USE POWER or GROUND
proc supply_pin { abstract key } {
  set properties [dict get $abstract properties]
  if { ![dict exists $properties $key USE] } {
    return 0
  }
  return [expr { [dict get $properties $key USE] in {POWER GROUND} }]
}

# Signal pins of an abstract as macro pin: the edge its shapes touch, the rank
# along that edge and the middle of those shapes along it (um). A pin that
# touches no edge, or two at a corner, gets no rank.
proc pin_edges { abstract } {
  set sizes [dict get $abstract sizes]
  set spans {}
  foreach shape [dict get $abstract shapes] {
    lassign $shape macro pin layer x0 y0 x1 y1
    set key "$macro $pin"
    if { [supply_pin $abstract $key] } {
      continue
    }
    lassign [dict get $sizes $macro] width height
    set width  [expr { round($width * 1000) }]
    set height [expr { round($height * 1000) }]
    set left   [expr { round(min($x0, $x1) * 1000) }]
    set right  [expr { round(max($x0, $x1) * 1000) }]
    set bottom [expr { round(min($y0, $y1) * 1000) }]
    set top    [expr { round(max($y0, $y1) * 1000) }]
    set touched {}
    if { $top >= $height } {
      lappend touched north $left $right
    }
    if { $bottom <= 0 } {
      lappend touched south $left $right
    }
    if { $right >= $width } {
      lappend touched east $bottom $top
    }
    if { $left <= 0 } {
      lappend touched west $bottom $top
    }
    if { ![dict exists $spans $key] } {
      dict set spans $key {}
    }
    foreach { edge low high } $touched {
      if { [dict exists $spans $key $edge] } {
        lassign [dict get $spans $key $edge] old_low old_high
        set low  [expr { min($low, $old_low) }]
        set high [expr { max($high, $old_high) }]
      }
      dict set spans $key $edge [list $low $high]
    }
  }

  set edges {}
  set along {}
  dict for { key span } $spans {
    set touched [lsort [dict keys $span]]
    if { [llength $touched] != 1 } {
      set name [expr { [llength $touched] == 0 ? "none" : [join $touched -] }]
      dict set edges $key [list $name - -]
      continue
    }
    lassign [dict get $span $touched] low high
    dict lappend along "[lindex $key 0] $touched" [list [expr { ($low + $high) / 2.0 }] [lindex $key 1]]
  }
  dict for { group members } $along {
    lassign $group macro edge
    set rank 0
    foreach member [lsort -real -index 0 [lsort -index 1 $members]] {
      lassign $member middle pin
      dict set edges "$macro $pin" [list $edge $rank [expr { $middle / 1000.0 }]]
      incr rank
    }
  }
  return $edges
}

# =============================================================================
# Layout reader
# =============================================================================
# Returns a dict of the DEF's design, die (x0 y0 x1 y1 in um) and pins (name:
# supply flag and sorted boxes {layer x0 y0 x1 y1}, in nm from the die's
# lower-left corner). Reading stops at END PINS, which leaves the nets and
# their routing, most of a routed DEF, unread.
proc read_layout { path } {
  set design ""
  set units  ""
  set die    {}
  set count  ""
  set pins   {}
  set name   ""
  set done   0
  set number {(-?[0-9]+)}
  set layer_clause "^LAYER (\\S+)(?: MASK \[0-9\]+)?(?: (?:SPACING|DESIGNRULEWIDTH) \[0-9\]+)?\
 \\( $number $number \\) \\( $number $number \\)\$"
  set place_clause "^(?:PLACED|FIXED|COVER) \\( $number $number \\) (N|S|E|W|FN|FS|FE|FW)\$"

  set stream [open $path r]
  set line_number 0
  while { [gets $stream line] >= 0 } {
    incr line_number
    set line [string trim $line]

    # Header
    if { $count eq "" } {
      if { [string match "DESIGN *" $line] } {
        regexp {^DESIGN\s+(\S+)\s*;$} $line -> design
      } elseif { [string match "UNITS *" $line] } {
        regexp {^UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;$} $line -> units
      } elseif { [string match "DIEAREA *" $line] } {
        set xs {}
        set ys {}
        foreach { point x y } [regexp -all -inline {\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)} $line] {
          lappend xs $x
          lappend ys $y
        }
        if { [llength $xs] < 2 } {
          fail "line $line_number of $path is not read: $line"
        }
        set die [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                   [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      } elseif { [string match "PINS *" $line] } {
        if { ![regexp {^PINS\s+([0-9]+)\s*;$} $line -> count] } {
          fail "line $line_number of $path is not read: $line"
        }
        foreach { value keyword } [list $design DESIGN $units "UNITS DISTANCE MICRONS" $die DIEAREA] {
          if { $value eq "" } {
            fail "no $keyword ahead of PINS in $path"
          }
        }
      }
      continue
    }

    # Pins
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { $name eq "" && [regexp {^END\s+PINS$} $line] } {
      set done 1
      break
    }
    set last [regexp {;$} $line]
    set text [regsub -all {\s+} [regsub -all {[()]} [regsub {;$} $line ""] { & }] " "]
    foreach clause [split [regsub -all { \+ } " $text " "\n"] "\n"] {
      set clause [string trim $clause]
      if { $clause eq "" } {
        continue
      }
      if { $name eq "" } {
        if { ![regexp {^- (\S+)$} $clause -> name] } {
          fail "line $line_number of PINS in $path is not read: $line"
        }
        set supply 0
        set boxes  {}
        set open   {}
      } elseif { [regexp {^(?:NET \S+|DIRECTION \S+|PORT)$} $clause] } {
      } elseif { $clause eq "SPECIAL" || [regexp {^USE (?:POWER|GROUND)$} $clause] } {
        set supply 1
      } elseif { [regexp {^USE \S+$} $clause] } {
      } elseif { [regexp $layer_clause $clause -> layer x0 y0 x1 y1] } {
        lappend open [list $layer $x0 $y0 $x1 $y1]
      } elseif { [regexp $place_clause $clause -> px py orient] } {
        lassign $die left bottom

        # FW and FE mirror x after the turn, so FW maps (x, y) to (y, x) and FE to (-y, -x)
        foreach shape $open {
          lassign $shape layer x0 y0 x1 y1
          set xs {}
          set ys {}
          foreach { x y } [list $x0 $y0 $x1 $y1] {
            switch -- $orient {
              N  { lassign [list $x $y] u v }
              S  { lassign [list [expr { -$x }] [expr { -$y }]] u v }
              W  { lassign [list [expr { -$y }] $x] u v }
              E  { lassign [list $y [expr { -$x }]] u v }
              FN { lassign [list [expr { -$x }] $y] u v }
              FS { lassign [list $x [expr { -$y }]] u v }
              FW { lassign [list $y $x] u v }
              FE { lassign [list [expr { -$y }] [expr { -$x }]] u v }
            }
            lappend xs [expr { round(($u + $px - $left) * 1000.0 / $units) }]
            lappend ys [expr { round(($v + $py - $bottom) * 1000.0 / $units) }]
          }
          lappend boxes [format "%s %d %d %d %d" $layer \
                           [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                           [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
        set open {}
      } else {
        fail "line $line_number of PINS in $path is not read: $line"
      }
    }
    if { $last && $name ne "" } {
      if { [llength $open] > 0 } {
        fail "pin $name in $path has shapes without a placement"
      }
      dict set pins $name [list $supply [lsort $boxes]]
      set name ""
    }
  }
  close $stream

  if { $count eq "" } {
    fail "no PINS in $path"
  }
  if { !$done } {
    fail "no END PINS in $path"
  }
  if { [dict size $pins] != $count } {
    fail "PINS in $path declares $count pins, [dict size $pins] read"
  }
  set die_microns {}
  foreach value $die {
    lappend die_microns [expr { double($value) / $units }]
  }
  return [dict create design $design die $die_microns pins $pins]
}

# A layout's pins in the form of an abstract, for a DEF given as -order's reference
proc layout_abstract { layout } {
  set macro [dict get $layout design]
  lassign [dict get $layout die] x0 y0 x1 y1
  set shapes {}
  set properties {}
  dict for { pin entry } [dict get $layout pins] {
    lassign $entry supply boxes
    dict set properties [list $macro $pin] USE [expr { $supply ? "POWER" : "SIGNAL" }]
    foreach box $boxes {
      lassign $box layer left bottom right top
      lappend shapes [list $macro $pin $layer [expr { $left / 1000.0 }] [expr { $bottom / 1000.0 }] \
                        [expr { $right / 1000.0 }] [expr { $top / 1000.0 }]]
    }
  }
  return [dict create sizes [dict create $macro [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]] \
            shapes $shapes properties $properties]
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
} elseif { $options(-break) in {pin defpin} } {
  set index 0

  # Supply shapes are not compared with the layout, so defpin moves the first signal shape
  if { $options(-break) eq "defpin" } {
    while { $index < [llength $shapes] } {
      lassign [lindex $shapes $index] macro pin
      if { ![supply_pin $abstract "$macro $pin"] } {
        break
      }
      incr index
    }
    if { $index == [llength $shapes] } {
      fail "no signal pin shape to move"
    }
  }
  lassign [lindex $shapes $index] macro pin layer x0 y0 x1 y1
  set step [expr { $x0 >= 0.048 ? -0.048 : 0.048 }]
  lset shapes $index [list $macro $pin $layer [expr { $x0 + $step }] $y0 [expr { $x1 + $step }] $y1]
  dict set abstract shapes $shapes
  puts [format "handoff lef: %s of %s moved %+.3f um in x" $pin $macro $step]
} elseif { $options(-break) eq "order" } {
  set edges [pin_edges $abstract]
  set swapped {}
  foreach edge {north east south west} {
    set first ""
    set second ""
    dict for { key place } $edges {
      if { [lindex $place 0] eq $edge && [lindex $place 1] == 0 } {
        set first $key
      } elseif { [lindex $place 0] eq $edge && [lindex $place 1] == 1 } {
        set second $key
      }
    }
    if { $first ne "" && $second ne "" } {
      set swapped [list $edge $first $second]
      break
    }
  }
  if { $swapped eq "" } {
    fail "no edge with two pins to swap"
  }
  lassign $swapped edge first second
  set step [expr { [lindex [dict get $edges $second] 2] - [lindex [dict get $edges $first] 2] }]
  for { set index 0 } { $index < [llength $shapes] } { incr index } {
    lassign [lindex $shapes $index] macro pin layer x0 y0 x1 y1
    if { "$macro $pin" eq $first } {
      set move $step
    } elseif { "$macro $pin" eq $second } {
      set move [expr { -$step }]
    } else {
      continue
    }
    if { $edge in {north south} } {
      lset shapes $index [list $macro $pin $layer [expr { $x0 + $move }] $y0 [expr { $x1 + $move }] $y1]
    } else {
      lset shapes $index [list $macro $pin $layer $x0 [expr { $y0 + $move }] $x1 [expr { $y1 + $move }]]
    }
  }
  dict set abstract shapes $shapes
  puts "handoff lef: [lindex $first 1] and [lindex $second 1] of [lindex $first 0] swapped on the $edge edge"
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
set failures {}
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
    lappend failures "the abstract differs from $options(-reference)"
  }
}

# =============================================================================
# Pins against the routed layout
# =============================================================================
if { $options(-def) ne "" } {
  set layout [read_layout $options(-def)]
  set macro [dict get $layout design]
  if { ![dict exists $sizes $macro] } {
    fail "no MACRO $macro in $options(-lef)"
  }
  set differences {}

  # Outline
  lassign [dict get $layout die] x0 y0 x1 y1
  set die_size [format "%.3f %.3f" [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
  set size [format "%.3f %.3f" {*}[dict get $sizes $macro]]
  if { $size ne $die_size } {
    lappend differences "$macro SIZE $size, die $die_size"
  }

  # Abstract shapes in nm
  set table {}
  foreach key [dict keys [dict get $abstract properties]] {
    if { [lindex $key 0] eq $macro } {
      dict set table [lindex $key 1] {}
    }
  }
  foreach shape [dict get $abstract shapes] {
    lassign $shape shape_macro pin layer x0 y0 x1 y1
    if { $shape_macro eq $macro } {
      dict lappend table $pin [format "%s %d %d %d %d" $layer \
                                 [expr { round(min($x0, $x1) * 1000) }] [expr { round(min($y0, $y1) * 1000) }] \
                                 [expr { round(max($x0, $x1) * 1000) }] [expr { round(max($y0, $y1) * 1000) }]]
    }
  }

  # Supply pins are left out because the abstract's supply ports are windows
  # of the grid, not the DEF's straps. A name that either side declares as a
  # signal is compared in full.
  set layout_pins [dict get $layout pins]
  set signals {}
  set supplies {}
  foreach pin [lsort -unique [concat [dict keys $table] [dict keys $layout_pins]]] {
    set lef_signal [expr { [dict exists $table $pin] && ![supply_pin $abstract "$macro $pin"] }]
    set def_signal [expr { [dict exists $layout_pins $pin] && ![lindex [dict get $layout_pins $pin] 0] }]
    if { $lef_signal || $def_signal } {
      lappend signals $pin
    } else {
      lappend supplies $pin
    }
  }

  set changed_pins {}
  foreach pin $signals {
    if { ![dict exists $table $pin] } {
      lappend differences "pin $pin of the layout is missing"
      lappend changed_pins $pin
      continue
    }
    if { ![dict exists $layout_pins $pin] } {
      lappend differences "pin $pin is not in the layout"
      lappend changed_pins $pin
      continue
    }
    set boxes [lsort [dict get $table $pin]]
    set expected_boxes [lindex [dict get $layout_pins $pin] 1]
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
      lappend differences "pin $pin shapes [llength $boxes], layout [llength $expected_boxes] (nm):\
 new {[lrange $extra 0 1]}, gone {[lrange $lacking 0 1]}"
      lappend changed_pins $pin
    }
  }

  foreach difference [lrange $differences 0 9] {
    puts "handoff lef: differs, $difference"
  }
  set layout_signals 0
  foreach pin $signals {
    incr layout_signals [dict exists $layout_pins $pin]
  }
  set lef_signals 0
  foreach pin $signals {
    incr lef_signals [dict exists $table $pin]
  }
  set summary "handoff lef: against [file tail $options(-def)]: $layout_signals layout pins, $lef_signals pins,\
 [llength $changed_pins] differ, [llength $differences] differences"
  if { [llength $supplies] > 0 } {
    append summary ", supply pins [join $supplies { }] left out"
  }
  puts $summary
  if { [llength $differences] > 0 } {
    lappend failures "the abstract differs from $options(-def)"
  }
}

# =============================================================================
# Pin edges and order against the reference
# =============================================================================
# Only the edge and the rank along it are compared, because the reference
# outline can be smaller than the abstract under test.
if { $options(-order) ne "" } {
  set edges [pin_edges $abstract]
  if { [string match -nocase *.def $options(-order)] } {
    set reference_edges [pin_edges [layout_abstract [read_layout $options(-order)]]]
  } else {
    set reference_edges [pin_edges [read_abstract $options(-order)]]
  }
  set differences {}
  set changed_pins {}
  foreach key [lsort -unique [concat [dict keys $edges] [dict keys $reference_edges]]] {
    lassign $key macro pin
    if { ![dict exists $edges $key] } {
      lappend differences "pin $pin of $macro is missing"
      lappend changed_pins $pin
      continue
    }
    if { ![dict exists $reference_edges $key] } {
      lappend differences "pin $pin of $macro is not in the reference"
      lappend changed_pins $pin
      continue
    }
    lassign [dict get $edges $key] edge rank
    lassign [dict get $reference_edges $key] expected_edge expected_rank
    if { $edge ne $expected_edge || $rank ne $expected_rank } {
      lappend differences "pin $pin $edge edge rank $rank, reference $expected_edge edge rank $expected_rank"
      lappend changed_pins $pin
    }
  }

  foreach difference [lrange $differences 0 9] {
    puts "handoff lef: differs, $difference"
  }
  puts "handoff lef: order against [file tail $options(-order)]: [dict size $reference_edges] reference pins,\
 [dict size $edges] pins, [llength $changed_pins] differ, [llength $differences] differences"
  if { [llength $differences] > 0 } {
    lappend failures "the pin order differs from $options(-order)"
  }
}

if { [llength $failures] > 0 } {
  fail [join $failures ", "]
}
puts "handoff lef: PASS"
