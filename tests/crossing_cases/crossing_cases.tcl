#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# crossing_cases.tcl  Bench cases of the APB crossings on one tree
# -----------------------------------------------------------------------------
# The simulator command comes from the environment (SIM_RUN, set by make) and
# gets only source files and plusargs. With -expect pass every run must end
# with BENCH PASS. With -expect fail every run must end with BENCH FAIL and
# report its own case, which is how the cases are shown to catch the RTL that
# they were written against.

package require json

proc fail { message } {
  puts "crossing_cases: FAIL, $message"
  exit 1
}

set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]

set options(-tree)   ""
set options(-expect) pass
set options(-work)   [file join $root build checks crossing_cases]
foreach { option value } $argv {
  if { ![info exists options($option)] || $value eq "" } {
    fail "unknown option $option"
  }
  set options($option) $value
}
if { $options(-expect) ni {pass fail} } {
  fail "-expect takes pass or fail"
}

# Each run and the case that it must report when it fails
set cases {
  apb        "ERROR clear pair"
  bist       "BIST start pair"
  apb_reset  "APB reset alone"
  core_reset "APB reset in core reset"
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

set tree [file normalize $options(-tree)]
set description [file join $tree design.json]
if { ![file isfile $description] } {
  fail "$description is missing"
}
set stream [open $description]
set design [json::json2dict [read $stream]]
close $stream

set design_files {}
foreach path [dict get $design files] {
  lappend design_files [file join $tree $path]
}
set bench_files {}
foreach path [dict get $design bench files] {
  lappend bench_files [file join $tree $path]
}
set macro_models {}
foreach name [dict get $design macros] {
  lappend macro_models [file join $tree model $name.sv]
}
foreach path [concat $design_files $bench_files $macro_models] {
  if { ![file isfile $path] } {
    fail "$path is missing"
  }
}

set work [file normalize $options(-work)]
file delete -force $work
file mkdir $work

source [file join $root tests kit_models.tcl]
kit_models [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell] $design_files [file join $work cells.v]

# The bench's time unit, ahead of every file
set timescale [file join $work timescale.v]
set stream [open $timescale w]
puts $stream "`timescale [dict get $design bench timescale]"
close $stream

set sources [concat [list $timescale] $design_files $macro_models [list [file join $work cells.v]] $bench_files]

# =============================================================================
# Runs
# =============================================================================
set failures 0
foreach { run label } $cases {
  set plusargs {}
  foreach line [dict get $design bench plusargs] {
    if { [lindex $line 0] eq "+test=$run" } {
      set plusargs $line
    }
  }
  if { $plusargs eq "" } {
    fail "the bench has no run $run"
  }

  set log [file join $work $run.log]
  cd $work
  catch { exec {*}$simulator {*}$sources {*}$plusargs >& $log }
  set stream [open $log]
  set output [read $stream]
  close $stream

  set passed [regexp -line {^BENCH PASS$} $output]
  set failed [regexp -line {^BENCH FAIL$} $output]
  set caught [regexp -line "^ERROR cycle \[0-9\]+: [string map {+ \\+} $label]" $output]
  if { $passed == $failed } {
    puts "crossing_cases: $run ended without a verdict, see $log"
    incr failures
  } elseif { $options(-expect) eq "pass" && !$passed } {
    puts "crossing_cases: $run failed, see $log"
    incr failures
  } elseif { $options(-expect) eq "fail" && !($failed && $caught) } {
    puts "crossing_cases: $run did not report '$label', see $log"
    incr failures
  } else {
    puts "crossing_cases: $run [expr { $passed ? {passed} : "failed on '$label'" }]"
  }
}
if { $failures > 0 } {
  fail "$failures of [expr { [llength $cases] / 2 }] runs not as expected on $tree"
}
puts "crossing_cases: PASS, every run as expected ($options(-expect)) on $tree"
