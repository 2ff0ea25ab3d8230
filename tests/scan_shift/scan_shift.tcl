#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# scan_shift.tcl  Shift simulation of every stitched scan chain
# -----------------------------------------------------------------------------
# With -break the scan inputs of two flops of different chains are swapped in
# a copy of the netlist, and the run must then fail. The simulator command
# comes from the environment (SIM_RUN, set by make).

proc fail { message } {
  puts "scan shift: FAIL, $message"
  exit 1
}

proc run { log args } {
  if { [catch { exec {*}$args >& $log } message] } {
    fail "[lindex $args 0] failed, see $log"
  }
}

if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}
set here      [file dirname [file normalize [info script]]]
set root      [file dirname [file dirname $here]]
set platform  [file join $::env(FLOW_HOME) platforms asap7]

set options(-def)     [file join $root build flow final phlox_iq.def]
set options(-netlist) ""
set options(-chains)  [file join $root build flow stitch scan_chains.txt]
set options(-work)    [file join $root build scan shift]
set options(-sram)    [file join $root model fakeregfile_32x46.sv]
set options(-break)   0

# -----------------------------------------------------------------------------
# Options
# -----------------------------------------------------------------------------
for { set index 0 } { $index < [llength $argv] } { incr index } {
  set option [lindex $argv $index]
  if { $option eq "-break" } {
    set options(-break) 1
  } elseif { [info exists options($option)] && $index + 1 < [llength $argv] } {
    incr index
    set options($option) [file normalize [lindex $argv $index]]
  } else {
    fail "unknown option $option"
  }
}
set work $options(-work)
file delete -force $work
file mkdir $work

# -----------------------------------------------------------------------------
# Tools and inputs
# -----------------------------------------------------------------------------
if { ![info exists ::env(SIM_RUN)] || [string trim $::env(SIM_RUN)] eq "" } {
  fail "no simulator command in SIM_RUN"
}
set simulator [string trim $::env(SIM_RUN)]
set tools [list [lindex $simulator 0]]
if { $options(-netlist) eq "" } {
  lappend tools openroad
}
foreach tool $tools {
  if { [auto_execok $tool] eq "" } {
    fail "$tool is not on the path"
  }
}
set inputs [list $options(-chains) $here/scan_shift_tb.sv $here/asap7_sequential.sv]
if { $options(-netlist) eq "" } {
  lappend inputs $options(-def)
} else {
  lappend inputs $options(-netlist)
}
foreach input $inputs {
  if { ![file isfile $input] } {
    fail "$input is missing"
  }
}

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
set netlist [file join $work phlox_iq.v]
if { $options(-netlist) eq "" } {
  set script [open [file join $work write_netlist.tcl] w]
  puts $script "read_lef $platform/lef/asap7_tech_1x_201209.lef"
  foreach vt {R L SL} {
    puts $script "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
  }
  puts $script "read_lef $platform/lef/fakeregfile_32x46.lef"
  puts $script "read_def $options(-def)"
  puts $script "write_verilog $netlist"
  close $script
  run [file join $work write_netlist.log] openroad -no_init -exit [file join $work write_netlist.tcl]
} else {
  file copy $options(-netlist) $netlist
}
set stream [open $netlist]
set text [read $stream]
close $stream

# -----------------------------------------------------------------------------
# Chain table
# -----------------------------------------------------------------------------
set stream [open $options(-chains)]
set chains {}
while { [gets $stream line] >= 0 } {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    chain {
      lassign $fields - index input output flops latches parity
      dict set chains $index [list $flops $parity]
    }
    element {
      lassign $fields - index position instance cell
      dict set elements $index $position [list $instance $cell]
    }
  }
}
close $stream
if { [dict size $chains] != 16 } {
  fail "$options(-chains) lists [dict size $chains] chains, not 16"
}
set stream [open [file join $work chains.hex] w]
for { set index 0 } { $index < 16 } { incr index } {
  if { ![dict exists $chains $index] } {
    fail "chain $index is missing from $options(-chains)"
  }
  lassign [dict get $chains $index] flops parity
  puts $stream [format %08x [expr { ($parity << 31) | $flops }]]
}
close $stream

# -----------------------------------------------------------------------------
# Broken copy
# -----------------------------------------------------------------------------
# The netlist names an instance as the database does, less the escapes.
proc instance_span { text instance } {
  set name [string map {\\ {}} $instance]
  set start [string first " \\$name " $text]
  if { $start < 0 } {
    set start [string first " $name (" $text]
  }
  if { $start < 0 } {
    fail "instance $name is not in the netlist"
  }
  set end [string first ";" $text $start]
  return [list $start $end]
}

if { $options(-break) } {
  set first  [lindex [dict get $elements 0 1] 0]
  set second [lindex [dict get $elements 1 1] 0]
  set nets {}
  foreach instance [list $first $second] {
    lassign [instance_span $text $instance] start end
    if { ![regexp -start $start -indices {\.SI\(([^)]*)\)} $text -> span] || [lindex $span 0] > $end } {
      fail "no SI pin on $instance"
    }
    lappend nets [list $span [string range $text {*}$span]]
  }
  # Replace the later span first, so that the earlier one stays valid
  lassign $nets first_net second_net
  set swaps [list [list [lindex $first_net 0] [lindex $second_net 1]] \
                  [list [lindex $second_net 0] [lindex $first_net 1]]]
  foreach swap [lsort -integer -decreasing -index {0 0} $swaps] {
    lassign $swap span name
    set text [string replace $text {*}$span $name]
  }
  puts "scan shift: SI of $first and $second swapped in the copy"
  set stream [open $netlist w]
  puts -nonewline $stream $text
  close $stream
}

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
# The kit's combinational models serve as they are, and the project's own
# models stand in for its sequential ones. Each cell used is written once,
# renamed from its RVT model to the flavour that the netlist names.
set sources {}
foreach group {AO_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020} {
  lappend sources $platform/verilog/stdcell/asap7sc7p5t_$group.v
}
lappend sources $platform/verilog/stdcell/empty.v $here/asap7_sequential.sv
set models [dict create]
foreach source $sources {
  if { ![file isfile $source] } {
    fail "$source is missing"
  }
  set stream [open $source]
  set model [read $stream]
  close $stream
  foreach chunk [split [string map [list endmodule \x01] $model] \x01] {
    if { [regexp -indices {\mmodule\s+(\w+)_ASAP7_75t_R\M} $chunk span name_span] } {
      dict set models [string range $chunk {*}$name_span] "[string range $chunk [lindex $span 0] end]endmodule"
    }
  }
}

set used {}
foreach { match cell } [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+|fakeregfile_32x46)\s} $text] {
  lappend used $cell
}
if { [llength $used] == 0 } {
  fail "no cell of the kit in $netlist"
}
set missing {}
set design_files [list $here/scan_shift_tb.sv $netlist]
set stream [open [file join $work cells.sv] w]
puts $stream "`timescale 1ns/1ps"
foreach cell [lsort -unique $used] {
  if { $cell eq "fakeregfile_32x46" } {
    if { ![file isfile $options(-sram)] } {
      fail "the SRAM model $options(-sram) is missing"
    }
    lappend design_files $options(-sram)
  } elseif { [regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $cell -> name vt] && [dict exists $models $name] } {
    puts $stream [regsub {_ASAP7_75t_R\M} [dict get $models $name] _ASAP7_75t_$vt]
  } else {
    lappend missing $cell
  }
}
close $stream
if { [llength $missing] > 0 } {
  fail "no model for [join $missing {, }]"
}
lappend design_files [file join $work cells.sv]

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
set log [file join $work simulation.log]
cd $work
set status [catch { exec {*}$simulator {*}$design_files --top scan_shift_tb +chains=[file join $work chains.hex] >& $log }]
set stream [open $log]
set result [read $stream]
close $stream
foreach line [split $result \n] {
  if { [string match "scan shift:*" $line] } {
    puts $line
  }
}
if { $status != 0 || ![regexp -line {^scan shift: PASS} $result] } {
  fail "see $log"
}
exit 0
