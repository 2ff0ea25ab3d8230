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

# Each run and the case that it must report when it fails
set options(-cases)  {
  apb        "ERROR clear pair"
  bist       "BIST start pair"
  apb_reset  "APB reset alone"
  core_reset "APB reset in core reset"
}
if { [llength $argv] % 2 != 0 } {
  fail "option [lindex $argv end] has no value"
}
foreach { option value } $argv {
  if { ![info exists options($option)] } {
    fail "unknown option $option"
  }
  if { $value eq "" } {
    fail "option $option has no value"
  }
  set options($option) $value
}
if { $options(-expect) ni {pass fail} } {
  fail "-expect takes pass or fail"
}

if { [catch { llength $options(-cases) } count] || $count == 0 || $count % 2 != 0 } {
  fail "-cases takes a list of run and label pairs"
}
set cases $options(-cases)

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

# Plusargs of each run named in the cases
set run_plusargs [dict create]
foreach { run label } $cases {
  if { [string trim $label] eq "" } {
    fail "run $run has an empty label"
  }
  foreach line [dict get $design bench plusargs] {
    if { [lindex $line 0] eq "+test=$run" } {
      dict set run_plusargs $run $line
    }
  }
  if { ![dict exists $run_plusargs $run] } {
    fail "the bench has no run $run"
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
# A run named twice is simulated once and its log checked for each label.
set failures 0
set outputs [dict create]
foreach { run label } $cases {
  set log [file join $work $run.log]
  if { ![dict exists $outputs $run] } {
    cd $work
    catch { exec {*}$simulator {*}$sources {*}[dict get $run_plusargs $run] >& $log }
    set stream [open $log]
    dict set outputs $run [read $stream]
    close $stream
  }
  set output [dict get $outputs $run]

  set passed [regexp -line {^BENCH PASS$} $output]
  set failed [regexp -line {^BENCH FAIL$} $output]
  set pattern [regsub -all {[][\\.*+?(){}^$|]} $label {\\&}]
  set caught [regexp -line "^ERROR cycle \[0-9\]+: $pattern" $output]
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
  fail "$failures of [expr { [llength $cases] / 2 }] cases not as expected on $tree"
}
puts "crossing_cases: PASS, every run as expected ($options(-expect)) on $tree"
