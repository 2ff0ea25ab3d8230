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
source [file join $root tests kit_models.tcl]
set used_cells [kit_models $kit_models $design_files [file join $work cells.v]]
if { $label eq "netlist" && $used_cells < 20 } {
  fail "only $used_cells kit cells in $options(-netlist)"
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
