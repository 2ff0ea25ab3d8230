# -----------------------------------------------------------------------------
# kit_models.tcl  Untimed kit cell models for four-state runs
# -----------------------------------------------------------------------------
# The caller defines fail. kit_models writes the models of the cells that the
# design files name to cells_path and returns how many cells they name.

# The kit's models are used as they are, less their timing: the specify block
# is dropped, and the delayed copies of the pins that its timing checks would
# drive are tied to the pins. Models come in RVT only, so each cell is written
# under the flavour that the design names.
proc untimed { block } {
  set start [string first specify $block]
  set end [string first endspecify $block]
  if { $start >= 0 && $end > $start } {
    set block [string replace $block $start [expr { $end + [string length endspecify] - 1 }]]
  }
  set ties {}
  foreach { match pin } [regexp -all -inline {\mdelayed_(\w+)\M} $block] {
    dict set ties $pin "\tassign delayed_$pin = $pin;\n"
  }
  set ties [join [dict values $ties] ""]
  if { $ties ne "" } {
    regsub {endmodule\s*$} $block "${ties}endmodule\n" block
  }
  return $block
}

proc kit_models { kit_dir design_files cells_path } {
  set kit {}
  set primitives {}
  foreach group {AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101} {
    set path [file join $kit_dir asap7sc7p5t_$group.v]
    if { ![file isfile $path] } {
      fail "$path is missing"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    # Tcl's regular expressions take the greed of their first quantifier, so
    # the text is cut at each closing keyword instead.
    foreach chunk [split [string map {endprimitive \x01 endmodule \x02} $text] "\x01\x02"] {
      if { [regexp {\mmodule\s+(\w+)_ASAP7_75t_R\M} $chunk match name] } {
        dict set kit $name "[string range $chunk [string first $match $chunk] end]endmodule\n"
      } elseif { [regexp {\mprimitive\s+(\w+)} $chunk match name] } {
        dict set primitives $name "[string range $chunk [string first $match $chunk] end]endprimitive\n"
      }
    }
  }
  if { [dict size $kit] < 150 } {
    fail "only [dict size $kit] cell models found in $kit_dir"
  }

  set used {}
  foreach path $design_files {
    set stream [open $path]
    set text [read $stream]
    close $stream
    foreach { match cell } [regexp -all -inline {\m(\w+_ASAP7_75t_(?:R|L|SL))\M} $text] {
      dict set used $cell 1
    }
  }

  set missing {}
  set needed_primitives {}
  set cells [open $cells_path w]
  puts $cells "`timescale 1ns/1ps"
  foreach cell [lsort [dict keys $used]] {
    regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $cell -> base flavour
    if { ![dict exists $kit $base] } {
      lappend missing $cell
      continue
    }
    set block [untimed [dict get $kit $base]]
    regsub {_ASAP7_75t_R\M} $block _ASAP7_75t_$flavour block
    puts $cells $block
    foreach { match name } [regexp -all -inline {\m(altos_\w+)\s*\(} $block] {
      dict set needed_primitives $name 1
    }
  }
  foreach name [dict keys $needed_primitives] {
    if { ![dict exists $primitives $name] } {
      lappend missing $name
      continue
    }
    puts $cells [dict get $primitives $name]
  }
  close $cells
  if { [llength $missing] > 0 } {
    fail "no model for [join $missing {, }]"
  }
  return [dict size $used]
}
