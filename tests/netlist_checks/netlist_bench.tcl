#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# netlist_bench.tcl  Top-level testbench run on a layout netlist
# -----------------------------------------------------------------------------
# The simulator command comes from the environment (NETLIST_SIM_RUN, set by
# make) and gets only source files and plusargs. With -break 1 the write
# enable of one macro is tied low in a copy of the netlist, and the run must
# then fail.

proc fail { message } {
  puts "netlist bench: FAIL, $message"
  exit 1
}

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]

set options(-netlist) ""
set options(-test)    ""
set options(-fault)   ""
set options(-work)    ""
set options(-bench)   ""
set options(-break)   0
foreach { option value } $argv {
  if { ![info exists options($option)] || $value eq "" } {
    fail "unknown option $option"
  }
  set options($option) $value
}
if { $options(-test) ni {bist workload} } {
  fail "-test must be bist or workload"
}
if { $options(-netlist) eq "" || $options(-work) eq "" || $options(-bench) eq "" } {
  fail "-netlist, -work and -bench are needed"
}
if { $options(-fault) ne "" && ![regexp {^[0-7][LH]$} $options(-fault)] } {
  fail "-fault $options(-fault) is not <0..7><L|H>"
}

set options(-netlist) [file normalize $options(-netlist)]
set work [file normalize $options(-work)]
file delete -force $work
file mkdir $work

# =============================================================================
# Tools and inputs
# =============================================================================
if { ![info exists ::env(NETLIST_SIM_RUN)] || [string trim $::env(NETLIST_SIM_RUN)] eq "" } {
  fail "no simulator command in NETLIST_SIM_RUN"
}
set simulator [string trim $::env(NETLIST_SIM_RUN)]
if { [auto_execok [lindex $simulator 0]] eq "" } {
  fail "[lindex $simulator 0] is not on the path"
}
if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}
set kit_models  [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set sequential  [file join $root tests scan_shift asap7_sequential.sv]
set sram_model  [file join $root model fakeregfile_32x46.sv]
set report      [file join $here bist_report.sv]
set bench_files {}
foreach path $options(-bench) {
  lappend bench_files [file join $root $path]
}
foreach path [concat [list $options(-netlist) $sequential $sram_model $report] $bench_files] {
  if { ![file isfile $path] } {
    fail "$path is missing"
  }
}

# =============================================================================
# Netlist copy
# =============================================================================
set stream [open $options(-netlist)]
set text [read $stream]
close $stream
set macros [regexp -all -inline -line {^\s*fakeregfile_32x46\s+(\S+)} $text]
if { [llength $macros] != 32 } {
  fail "[expr { [llength $macros] / 2 }] SRAM macros in $options(-netlist), not 16"
}

if { $options(-break) } {
  set target {\u_queue5.u_payload_lo.u_macro}
  set start [string first "fakeregfile_32x46 $target " $text]
  set end [string first ";" $text $start]
  if { $start < 0 || ![regexp -start $start -indices {\.wen_in\(([^)]*)\)} $text -> span] ||
       [lindex $span 0] > $end } {
    fail "no wen_in pin on $target"
  }
  set text [string replace $text {*}$span "1'b0"]
  puts "netlist bench: wen_in of $target tied low in the copy"
}
set netlist [file join $work phlox_iq.v]
set stream [open $netlist w]
puts -nonewline $stream $text
close $stream

# =============================================================================
# Cell models
# =============================================================================
# The kit's combinational models serve as they are, less their timing. Its
# sequential models react in zero time, which races the clock tree, so the
# project's own models, whose outputs change 10 ps after the edge, stand in
# for them. Models come in RVT only, so each cell is written under the
# flavour that the netlist names.
proc chunks { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set found {}
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if { [regexp -indices {\mmodule\s+(\w+)_ASAP7_75t_R\M} $chunk span name_span] } {
      set block "[string range $chunk [lindex $span 0] end]endmodule\n"
      regsub -all {specify.*?endspecify} $block {} block
      dict set found [string range $chunk {*}$name_span] $block
    }
  }
  return $found
}

set models {}
foreach group {AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020} {
  set path [file join $kit_models asap7sc7p5t_$group.v]
  if { ![file isfile $path] } {
    fail "$path is missing"
  }
  set models [dict merge $models [chunks $path]]
}
set models [dict merge $models [chunks $sequential]]

set used {}
foreach { match cell } [regexp -all -inline {\m(\w+_ASAP7_75t_(?:R|L|SL))\M} $text] {
  dict set used $cell 1
}
set physical {TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set missing {}
set cells [open [file join $work cells.sv] w]
puts $cells "`timescale 1ns/1ps"
foreach cell [lsort [dict keys $used]] {
  regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $cell -> base flavour
  if { $base in $physical } {
    fail "$cell is a physical cell; write the netlist without them"
  }
  if { ![dict exists $models $base] } {
    lappend missing $cell
    continue
  }
  puts $cells [regsub {_ASAP7_75t_R\M} [dict get $models $base] _ASAP7_75t_$flavour]
}
close $cells
if { [llength $missing] > 0 } {
  fail "no model for [join $missing {, }]"
}
if { [dict size $used] < 20 } {
  fail "only [dict size $used] kit cells in $options(-netlist)"
}

# =============================================================================
# Run
# =============================================================================
set plusargs [list +test=$options(-test)]
if { $options(-fault) ne "" } {
  lappend plusargs +sram_fault=$options(-fault)
}
set sources [concat $bench_files [list $netlist $sram_model [file join $work cells.sv]]]
if { $options(-test) eq "bist" } {
  lappend sources $report
}
set log [file join $work simulation.log]
set started [clock seconds]
cd $work
set status [catch { exec {*}$simulator {*}$sources {*}$plusargs >& $log }]
set seconds [expr { [clock seconds] - $started }]
set stream [open $log]
set output [read $stream]
close $stream

set lines [list "netlist $options(-netlist)" "run $plusargs, $seconds s"]
set verdict [expr { [regexp -line {^BENCH PASS$} $output] && $status == 0 }]
if { !$verdict } {
  lappend lines "FAIL the bench did not pass (exit status $status), see $log"
}
foreach line [split $output \n] {
  if { [regexp {^(ERROR|FIGURE|BENCH|fakeregfile_32x46:)} $line] } {
    lappend lines $line
  }
}

# =============================================================================
# Workload figures
# =============================================================================
if { $options(-test) eq "workload" } {
  foreach figure {uops_per_cycle virus_start_ns virus_end_ns} {
    if { ![regexp -line "^FIGURE $figure (\\S+)\$" $output -> figures($figure)] ||
         ![string is double $figures($figure)] } {
      lappend lines "FAIL no $figure in the log"
      set verdict 0
    }
  }
  if { [info exists figures(uops_per_cycle)] && [string is double $figures(uops_per_cycle)] &&
       $figures(uops_per_cycle) < 6.0 } {
    lappend lines "FAIL uops_per_cycle $figures(uops_per_cycle) is below 6.0"
    set verdict 0
  }
  if { [info exists figures(virus_end_ns)] && [info exists figures(virus_start_ns)] &&
       [string is double $figures(virus_end_ns)] && [string is double $figures(virus_start_ns)] &&
       $figures(virus_end_ns) <= $figures(virus_start_ns) } {
    lappend lines "FAIL the power-virus window is empty"
    set verdict 0
  }
}

# =============================================================================
# BIST result of every macro
# =============================================================================
# Every macro must finish the march. Only the macro of the injected fault
# may fail, and it must.
if { $options(-test) eq "bist" } {
  set expected_fail -1
  if { $options(-fault) ne "" } {
    set expected_fail [expr { 2 * [string index $options(-fault) 0] + ([string index $options(-fault) 1] eq "H") }]
  }
  set rows [regexp -all -inline -line {^bist: macro\s+(\d+)\s+(\S+)\s+taps (\d+).*done (\S+)\s+fail (\S+)$} $output]
  if { ![regexp -line {^bist: (\d+) marches accepted.*$} $output header marches] || $marches < 1 } {
    lappend lines "FAIL no accepted march in the log"
    set verdict 0
  } else {
    lappend lines $header
  }
  set seen {}
  foreach { line index name taps done failed } $rows {
    lappend lines $line
    dict set seen $index 1
    if { $done ne "1" } {
      lappend lines "FAIL macro $index $name did not finish the march"
      set verdict 0
    }
    if { $index == $expected_fail && $failed ne "1" } {
      lappend lines "FAIL macro $index $name did not report the injected fault (fail $failed)"
      set verdict 0
    } elseif { $index != $expected_fail && $failed ne "0" } {
      lappend lines "FAIL macro $index $name reports a fault (fail $failed)"
      set verdict 0
    }
  }
  if { [dict size $seen] != 16 } {
    lappend lines "FAIL [dict size $seen] macros reported, not 16"
    set verdict 0
  }
}

lappend lines [expr { $verdict ? "PASS" : "FAIL" }]
foreach line $lines {
  puts "netlist bench: $line"
}
exit [expr { !$verdict }]
