#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# utilization.tcl  Core utilization and density by floorplan region
# -----------------------------------------------------------------------------
# Under tclsh the script checks its inputs and runs itself in openroad, which
# passes no arguments to a script, so the options travel in the environment.
# Area counts standard cells, taps and macros. Fill and decap (CORE SPACER)
# are left out. The region table is a report, and only the core utilization
# of a routed layout is judged. With -report 1 a layout that is not routed
# yet is reported without a verdict.

# =============================================================================
# Target
# =============================================================================
set utilization_target    62.0
set utilization_tolerance 2.0

# A layout counts as routed when this share of its multi-pin signal nets
# carries wires.
set routed_share 0.95

# =============================================================================
# Launch from tclsh
# =============================================================================
if { [info commands ord::get_db_block] eq "" } {
  proc fail { message } {
    puts "utilization: FAIL, $message"
    exit 1
  }

  set here [file dirname [file normalize [info script]]]
  set root [file dirname [file dirname $here]]
  set options(-def)      [file join $root build flow final phlox_iq.def]
  set options(-settings) [file join $root flow settings floorplan.tcl]
  set options(-work)     [file join $root build checks utilization]
  set options(-report)   0
  foreach { option value } $argv {
    if { ![info exists options($option)] || $value eq "" } {
      fail "unknown option $option"
    }
    set options($option) $value
  }
  foreach option {-def -settings} {
    if { ![file isfile $options($option)] } {
      fail "$options($option) is missing"
    }
  }
  if { ![info exists ::env(FLOW_HOME)] } {
    fail "FLOW_HOME is not set"
  }
  if { [auto_execok openroad] eq "" } {
    fail "openroad is not on the path"
  }

  file mkdir $options(-work)
  foreach option {-def -settings -work} {
    set ::env(UTILIZATION_[string toupper [string range $option 1 end]]) [file normalize $options($option)]
  }
  set ::env(UTILIZATION_REPORT) $options(-report)
  set log [file join $options(-work) openroad.log]
  set status [catch { exec openroad -no_init -no_splash -exit -threads 2 [info script] >& $log }]
  set stream [open $log]
  set output [read $stream]
  close $stream
  foreach line [split $output \n] {
    if { [string match "utilization:*" $line] || [string match "  *" $line] } {
      puts $line
    }
  }
  if { $status != 0 || ![regexp -line {^utilization: (PASS|REPORT)$} $output] } {
    fail "see $log"
  }
  exit 0
}

# =============================================================================
# Design
# =============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(UTILIZATION_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

namespace eval settings {
  source $::env(UTILIZATION_SETTINGS)
}

proc used_area { strip name } {
  global used
  return [expr { [dict exists $used $strip $name] ? [dict get $used $strip $name] : 0.0 }]
}

proc area_um2 { x0 y0 x1 y1 } {
  global dbu
  return [expr { double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
}

# =============================================================================
# Routing state
# =============================================================================
set nets 0
set wired 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr nets
  if { [$net getWire] ne "NULL" } {
    incr wired
  }
}
set routed [expr { $nets > 0 && $wired >= $routed_share * $nets }]

# =============================================================================
# Regions
# =============================================================================
# Columns run from the west edge of the core, and the SRAM column spans the
# placed macros. Strips split the core height evenly, south to north.
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set sram_x0 $core_x1
set sram_x1 $core_x0
set macro_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macro_count
    set sram_x0 [expr { min($sram_x0, [[$inst getBBox] xMin]) }]
    set sram_x1 [expr { max($sram_x1, [[$inst getBBox] xMax]) }]
  }
}
set dispatch_x1 [expr { min($core_x1, $core_x0 + round($settings::dispatch_width * $dbu)) }]
if { $macro_count == 0 } {
  set sram_x0 [expr { max($dispatch_x1, $core_x1 - round($settings::issue_width * $dbu)) }]
  set sram_x1 $sram_x0
}
set columns [list dispatch $core_x0 $dispatch_x1 entry $dispatch_x1 $sram_x0 \
                  sram $sram_x0 $sram_x1 issue $sram_x1 $core_x1]
set strip_count [llength $settings::strips]
set strip_height [expr { double($core_y1 - $core_y0) / $strip_count }]

proc strip_of { y } {
  global core_y0 strip_height strip_count
  return [expr { max(0, min($strip_count - 1, int(($y - $core_y0) / $strip_height))) }]
}

proc column_of { x } {
  global columns
  foreach { name x0 x1 } $columns {
    if { $x >= $x0 && $x < $x1 } {
      return $name
    }
  }
  return [lindex $columns end-2]
}

# =============================================================================
# Area
# =============================================================================
# Standard cells count in the region of their centre, and macros by overlap.
set used {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    incr left_out
    continue
  }
  set box [$inst getBBox]
  set area [area_um2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    for { set strip 0 } { $strip < $strip_count } { incr strip } {
      set y0 [expr { max([$box yMin], $core_y0 + $strip * $strip_height) }]
      set y1 [expr { min([$box yMax], $core_y0 + ($strip + 1) * $strip_height) }]
      foreach { name x0 x1 } $columns {
        set left  [expr { max([$box xMin], $x0) }]
        set right [expr { min([$box xMax], $x1) }]
        if { $right > $left && $y1 > $y0 } {
          dict set used $strip $name [expr { [used_area $strip $name] + [area_um2 $left $y0 $right $y1] }]
        }
      }
    }
    continue
  }
  if { [string match *WELLTAP [$master getType]] } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
  set strip [strip_of [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
  set name [column_of [expr { ([$box xMin] + [$box xMax]) / 2.0 }]]
  dict set used $strip $name [expr { [used_area $strip $name] + $area }]
}

set core_area [area_um2 $core_x0 $core_y0 $core_x1 $core_y1]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]

# =============================================================================
# Report
# =============================================================================
proc percent { area x0 x1 y0 y1 } {
  set region [area_um2 $x0 $y0 $x1 $y1]
  if { $region <= 0 } {
    return [format " %9s" -]
  }
  return [format " %8.1f%%" [expr { 100.0 * $area / $region }]]
}

set lines {}
lappend lines "utilization: [file tail $::env(UTILIZATION_DEF)], [expr { $routed ? {routed} : {not routed} }] ($wired of $nets signal nets wired)"
lappend lines [format "  %-24s %10.1f um2" "core" $core_area]
lappend lines [format "  %-24s %10.1f um2" "standard cells" $cell_area]
lappend lines [format "  %-24s %10.1f um2" "taps" $tap_area]
lappend lines [format "  %-24s %10.1f um2" "macros ($macro_count)" $macro_area]
lappend lines [format "  %-24s %10d" "fill and decap left out" $left_out]
lappend lines [format "  %-24s %10.1f %%" "utilization" $utilization]
lappend lines ""
lappend lines [format "  %-10s %9s %9s %9s %9s %9s" strip dispatch entry sram issue all]
for { set strip [expr { $strip_count - 1 }] } { $strip >= 0 } { incr strip -1 } {
  set y0 [expr { $core_y0 + $strip * $strip_height }]
  set y1 [expr { $y0 + $strip_height }]
  set line [format "  %-10s" [lindex $settings::strips $strip]]
  set total 0.0
  foreach { name x0 x1 } $columns {
    set area [used_area $strip $name]
    set total [expr { $total + $area }]
    append line [percent $area $x0 $x1 $y0 $y1]
  }
  append line [percent $total $core_x0 $core_x1 $y0 $y1]
  lappend lines $line
}
set line [format "  %-10s" all]
foreach { name x0 x1 } $columns {
  set area 0.0
  for { set strip 0 } { $strip < $strip_count } { incr strip } {
    set area [expr { $area + [used_area $strip $name] }]
  }
  append line [percent $area $x0 $x1 $core_y0 $core_y1]
}
append line [format " %8.1f%%" $utilization]
lappend lines $line

set report [open [file join $::env(UTILIZATION_WORK) report.txt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report

# =============================================================================
# Verdict
# =============================================================================
set low  [expr { $utilization_target - $utilization_tolerance }]
set high [expr { $utilization_target + $utilization_tolerance }]
if { !$routed } {
  if { $::env(UTILIZATION_REPORT) } {
    puts "utilization: REPORT"
    exit 0
  }
  puts "utilization: fault, the layout is not routed, and the target holds for the routed design"
  puts "utilization: FAIL"
  exit 1
}
puts [format "utilization: %.1f%% against %.0f%% within %.0f points" $utilization $utilization_target $utilization_tolerance]
if { $utilization < $low || $utilization > $high } {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
