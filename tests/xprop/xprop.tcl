#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# xprop.tcl  Four-state run of the RTL or a netlist from X
# -----------------------------------------------------------------------------
# The simulator command comes from the environment (SIM_RUN, set by make) and
# gets only source files and plusargs. With -break 1 the harness leaves one
# valid input unknown for a cycle after reset, and the run must then fail.
# -rtl names the folder of the RTL and -sram the SRAM model, so that a patched
# copy can be run.

proc fail { message } {
  puts "xprop: FAIL, $message"
  exit 1
}

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]

set options(-netlist) ""
set options(-rtl)     ""
set options(-sram)    [file join $root model fakeregfile_32x46.sv]
set options(-work)    [file join $root build checks xprop]
set options(-break)   0
foreach { option value } $argv {
  if { ![info exists options($option)] || $value eq "" } {
    fail "unknown option $option"
  }
  set options($option) $value
}

# =============================================================================
# Tools and inputs
# =============================================================================
if { ![info exists ::env(SIM_RUN)] || [string trim $::env(SIM_RUN)] eq "" } {
  fail "no simulator command in SIM_RUN"
}
set simulator [string trim $::env(SIM_RUN)]
if { [auto_execok [lindex $simulator 0]] eq "" } {
  fail "[lindex $simulator 0] is not on the path"
}
if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}
set kit_models [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]

set design_files {}
if { $options(-netlist) ne "" && $options(-rtl) ne "" } {
  fail "give -rtl or -netlist, not both"
}
if { $options(-netlist) eq "" } {
  set label rtl
  set rtl_dir [file join $root rtl]
  if { $options(-rtl) ne "" } {
    set rtl_dir [file normalize $options(-rtl)]
  }
  set packages [lsort [glob -nocomplain -directory $rtl_dir *_pkg.sv]]
  set modules {}
  foreach path [lsort [glob -nocomplain -directory $rtl_dir *.sv]] {
    if { $path ni $packages } {
      lappend modules $path
    }
  }
  set design_files [concat $packages $modules]
  if { [llength $modules] == 0 } {
    fail "no RTL in $rtl_dir"
  }
} else {
  set label netlist
  set design_files [list [file normalize $options(-netlist)]]
}
set sram_model [file normalize $options(-sram)]
set harness    [file join $here xprop_tb.sv]
foreach path [concat $design_files [list $sram_model $harness]] {
  if { ![file isfile $path] } {
    fail "$path is missing"
  }
}

set work [file join [file normalize $options(-work)] $label]
file delete -force $work
file mkdir $work

# =============================================================================
# Cell models
# =============================================================================
# The kit's models are used as they are, less their timing: the specify block
# is dropped, and the delayed copies of the pins that its timing checks would
# drive are tied to the pins. Models come in RVT only, so each cell is written
# under the flavour that the design names.
set kit {}
set primitives {}
foreach group {AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101} {
  set path [file join $kit_models asap7sc7p5t_$group.v]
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
  fail "only [dict size $kit] cell models found in $kit_models"
}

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
set cells [open [file join $work cells.v] w]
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
if { $label eq "netlist" && [dict size $used] < 20 } {
  fail "only [dict size $used] kit cells in $options(-netlist)"
}

# =============================================================================
# Run
# =============================================================================
set sources [concat $design_files [list $sram_model [file join $work cells.v] $harness]]
set log [file join $work simulation.log]
cd $work
set status [catch { exec {*}$simulator {*}$sources +break=$options(-break) >& $log }]
set stream [open $log]
set output [read $stream]
close $stream
foreach line [split $output \n] {
  if { [string match "xprop:*" $line] } {
    puts "xprop $label: [string range $line 7 end]"
  }
}
if { $status != 0 || ![regexp -line {^xprop: PASS$} $output] } {
  fail "$label, see $log"
}
