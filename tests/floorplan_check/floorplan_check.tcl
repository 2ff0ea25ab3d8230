#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# floorplan_check.tcl  Placed design against floorplan and scan targets
# -----------------------------------------------------------------------------
# Under tclsh the script checks its inputs and runs itself in openroad, which
# passes no arguments to a script, so the options travel in the environment.
# With -inject pin one issue pin is moved to the west edge after the DEF is
# read, and with -inject outside half across the east edge; the check must
# then fail.

# =============================================================================
# Targets
# =============================================================================
set aspect_target     2.0
set aspect_tolerance  0.01

# The specification's 62% holds for the routed design (cells, taps and macros
# over the core). A placed design still lacks the clock tree, hold buffers and
# later repair, which can add a quarter to the cell area, so it may lie from
# 50% up to the routed ceiling.
set utilization_band  {placed {50.0 64.0} routed {60.0 64.0}}

set corner_span       10.0
set enable_fanout     32
set chain_count       16
set top_signal_layer  M7
set first_stage_pattern {(^|\.)(release_)?meta(\\\[|\$|$)}

# Edge of each port, by name
set pin_rules {
  {disp_*    west}
  {credit_*  west}
  {iss_*     east}
  {ld_*      south}
  {flush_*   south}
  {train_*   south}
  {apb_*     north}
  {scan_*    north}
  {pclk      north}
  {presetn   north}
  {clk       southwest}
  {rst_n     southwest}
}

# =============================================================================
# Launch from tclsh
# =============================================================================
if { [info commands ord::get_db_block] eq "" } {
  set here [file dirname [file normalize [info script]]]
  set root [file dirname [file dirname $here]]
  set options(-def)      [file join $root build flow place phlox_iq.def]
  set options(-chains)   [file join $root build flow stitch scan_chains.txt]
  set options(-settings) [file join $root flow settings floorplan.tcl]
  set options(-stage)    placed
  set options(-inject)   ""
  foreach { option value } $argv {
    if { ![info exists options($option)] || $value eq "" } {
      puts "floorplan check: FAIL, unknown option $option"
      exit 1
    }
    set options($option) $value
  }
  foreach option {-def -chains -settings} {
    if { ![file isfile $options($option)] } {
      puts "floorplan check: FAIL, $options($option) is missing"
      exit 1
    }
  }
  if { ![info exists ::env(FLOW_HOME)] } {
    puts "floorplan check: FAIL, FLOW_HOME is not set"
    exit 1
  }
  if { [auto_execok openroad] eq "" } {
    puts "floorplan check: FAIL, openroad is not on the path"
    exit 1
  }
  foreach option {-def -chains -settings} {
    set ::env(FLOORPLAN_CHECK_[string toupper [string range $option 1 end]]) [file normalize $options($option)]
  }
  set ::env(FLOORPLAN_CHECK_STAGE)  $options(-stage)
  set ::env(FLOORPLAN_CHECK_INJECT) $options(-inject)
  catch { exec openroad -no_init -no_splash -exit [info script] 2>@1 } output
  puts $output
  if { ![regexp -line {^floorplan check: [0-9]+ passed, 0 failed$} $output] } {
    puts "floorplan check: FAIL, see above"
    exit 1
  }
  exit 0
}

# =============================================================================
# Results
# =============================================================================
set passed 0
set failed 0

proc report { ok name detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "floorplan check: PASS $name: $detail"
  } else {
    incr failed
    puts "floorplan check: FAIL $name: $detail"
  }
}

proc microns { block value } {
  return [expr { double($value) / [$block getDbUnitsPerMicron] }]
}

proc cell_of { inst } {
  return [[$inst getMaster] getName]
}

proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Root port of a net through buffers, inverters and clock gates, and the
# count of inversions on the way
proc root_of { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [driver_of $net]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [regexp {^ICG} [cell_of $inst]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} [cell_of $inst]] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} [cell_of $inst]] } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } else {
      break
    }
  }
  return [list "" $inverted]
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
read_def $::env(FLOORPLAN_CHECK_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

namespace eval settings {
  source $::env(FLOORPLAN_CHECK_SETTINGS)
}

# Generated bad input
if { $::env(FLOORPLAN_CHECK_INJECT) eq "pin" } {
  foreach bterm [$block getBTerms] {
    if { [string match iss_* [$bterm getName]] } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set width [expr { [$box xMax] - [$box xMin] }]
          set height [expr { [$box yMax] - [$box yMin] }]
          set y [$box yMin]
          set layer [$box getTechLayer]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer [$die xMin] $y [expr { [$die xMin] + $height }] [expr { $y + $width }]
        }
      }
      puts "floorplan check: [$bterm getName] moved to the west edge"
      break
    }
  }
} elseif { $::env(FLOORPLAN_CHECK_INJECT) eq "outside" } {
  foreach bterm [$block getBTerms] {
    if { [string match iss_* [$bterm getName]] } {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set shift [expr { ([$box xMax] - [$box xMin]) / 2 + [$die xMax] - [$box xMax] }]
          set layer [$box getTechLayer]
          set moved [list [expr { [$box xMin] + $shift }] [$box yMin] [expr { [$box xMax] + $shift }] [$box yMax]]
          odb::dbBox_destroy $box
          odb::dbBox_create $bpin $layer {*}$moved
        }
      }
      puts "floorplan check: [$bterm getName] moved half across the east edge"
      break
    }
  }
} elseif { $::env(FLOORPLAN_CHECK_INJECT) ne "" } {
  error "unknown injection $::env(FLOORPLAN_CHECK_INJECT)"
}

# =============================================================================
# Outline
# =============================================================================
set die_width  [microns $block [expr { [$die xMax] - [$die xMin] }]]
set die_height [microns $block [expr { [$die yMax] - [$die yMin] }]]
set aspect     [expr { $die_height / $die_width }]
report [expr { abs($aspect - $aspect_target) <= $aspect_tolerance }] outline \
  [format "die %.2f by %.2f um, height %.3f times the width (target %.1f)" $die_width $die_height $aspect $aspect_target]
report [expr { abs($die_width - $settings::die_width) < 0.01 && abs($die_height - $settings::die_height) < 0.01 }] \
  "outline settings" [format "die %.2f by %.2f um, settings %.2f by %.2f um" \
                        $die_width $die_height $settings::die_width $settings::die_height]

# =============================================================================
# Utilization
# =============================================================================
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] } {
    continue
  }
  if { [$master isBlock] } {
    lappend macros $inst
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
}
set core_area [expr { double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
lassign [dict get $utilization_band $::env(FLOORPLAN_CHECK_STAGE)] low high
report [expr { $utilization >= $low && $utilization <= $high }] utilization \
  [format "%.1f%% of the core (%s band %.0f to %.0f%%)" $utilization $::env(FLOORPLAN_CHECK_STAGE) $low $high]

# =============================================================================
# Keep-outs
# =============================================================================
# Rows and standard cells stay out of each macro's box grown by the halo.
set halo_x [expr { round($settings::macro_halo_x * [$block getDbUnitsPerMicron]) }]
set halo_y [expr { round($settings::macro_halo_y * [$block getDbUnitsPerMicron]) }]
set cell_boxes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    set cell_box [$inst getBBox]
    lappend cell_boxes [list [$inst getName] [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
  }
}
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [$box xMin] - $halo_x }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set x1 [expr { [$box xMax] + $halo_x }]
  set y1 [expr { [$box yMax] + $halo_y }]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0 } {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
  foreach cell_box $cell_boxes {
    lassign $cell_box name cx0 cy0 cx1 cy1
    if { $cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0 } {
      lappend intruders "$name at [$macro getName]"
    }
  }
}
report [expr { [llength $macros] > 0 && $settings::macro_halo_x > 0 && $settings::macro_halo_y > 0 && [llength $intruders] == 0 }] \
  keep-outs "[llength $macros] macros, halo $settings::macro_halo_x by $settings::macro_halo_y um,\
 [llength $intruders] intrusions [lrange $intruders 0 2]"

# =============================================================================
# Pin sides
# =============================================================================
set corner_dbu [expr { $corner_span * [$block getDbUnitsPerMicron] }]
set wrong {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set rule ""
  foreach entry $pin_rules {
    if { [string match [lindex $entry 0] $name] } {
      set rule [lindex $entry 1]
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set distances [list \
    west  [expr { $x - [$die xMin] }] east  [expr { [$die xMax] - $x }] \
    south [expr { $y - [$die yMin] }] north [expr { [$die yMax] - $y }]]
  set side ""
  set nearest ""
  foreach { edge distance } $distances {
    if { $nearest eq "" || $distance < $nearest } {
      set side $edge
      set nearest $distance
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    set side unplaced
  }
  incr pin_count
  if { $rule eq "southwest" } {
    set ok [expr { $side in {south west} && [dict get $distances west] <= $corner_dbu && [dict get $distances south] <= $corner_dbu }]
  } else {
    set ok [expr { $rule ne "" && $side eq $rule }]
  }
  if { !$ok } {
    lappend wrong "$name on $side (wants [expr { $rule eq {} ? {no rule} : $rule }])"
  }
}
report [expr { [llength $wrong] == 0 }] "pin sides" "$pin_count pins, [llength $wrong] misplaced [lrange $wrong 0 4]"

# =============================================================================
# Pin shapes inside the die
# =============================================================================
set outside {}
set shape_count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr shape_count
      if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
        lappend outside [format "%s %s (%.3f %.3f) (%.3f %.3f)" [$bterm getName] [[$box getTechLayer] getName] \
                           [microns $block [$box xMin]] [microns $block [$box yMin]] \
                           [microns $block [$box xMax]] [microns $block [$box yMax]]]
      }
    }
  }
}
foreach shape $outside {
  puts "floorplan check: pin shape outside the die: $shape um"
}
report [expr { $shape_count > 0 && [llength $outside] == 0 }] "pin shapes" \
  "$shape_count shapes, [llength $outside] not wholly inside the die [join [lmap shape [lrange $outside 0 4] { lindex $shape 0 }] { }]"

# =============================================================================
# Macro orientation
# =============================================================================
# Pairs are macros side by side in one strip. The pins of the west one must
# face west and those of the east one east, read from the placed pin shapes.
proc pin_face { inst } {
  set box [$inst getBBox]
  set middle [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr { $sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    return none
  }
  return [expr { $sum / $count < $middle ? "west" : "east" }]
}

set bad_macros {}
set pairs 0
foreach macro $macros {
  set box [$macro getBBox]
  set partner ""
  foreach other $macros {
    if { $other eq $macro } {
      continue
    }
    set other_box [$other getBBox]
    if { [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      if { $partner eq "" || abs([$other_box xMin] - [$box xMin]) < abs([[$partner getBBox] xMin] - [$box xMin]) } {
        set partner $other
      }
    }
  }
  if { $partner eq "" } {
    lappend bad_macros "[$macro getName] has no partner"
    continue
  }
  set expected [expr { [$box xMin] < [[$partner getBBox] xMin] ? "west" : "east" }]
  set face [pin_face $macro]
  if { $face ne $expected } {
    lappend bad_macros "[$macro getName] ([$macro getOrient]) faces $face, not $expected"
  }
  if { $expected eq "west" } {
    incr pairs
  }
}
report [expr { [llength $macros] > 0 && [llength $bad_macros] == 0 }] "macro orientation" \
  "$pairs pairs, [llength $bad_macros] wrong [lrange $bad_macros 0 3]"

# =============================================================================
# Scan chains
# =============================================================================
# Each chain is traced in the layout from scan_in[k] to scan_out[k] through
# buffers and inverters, and compared with the chain file.
proc next_stage { net } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if { ($pin eq "SI" && [regexp {^SDF} [cell_of $inst]]) || ($pin eq "D" && [regexp {^DLL} [cell_of $inst]]) } {
          return $inst
        }
        if { [regexp {^(BUF|HB|INV|CKINV)} [cell_of $inst]] } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return NULL
}

proc reaches_port { net port } {
  set frontier [list $net]
  for { set depth 0 } { $depth < 8 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] eq $port } {
          return 1
        }
      }
      foreach iterm [loads_of $net] {
        if { [regexp {^(BUF|HB|INV|CKINV)} [cell_of [$iterm getInst]]] } {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

set stream [open $::env(FLOORPLAN_CHECK_CHAINS)]
set listed {}
while { [gets $stream line] >= 0 } {
  if { [lindex $line 0] eq "chain" } {
    dict set listed [lindex $line 1] [lindex $line 4]
  }
}
close $stream

set scan_flops 0
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [cell_of $inst]] } {
    incr scan_flops
  }
}

set chain_faults {}
set lengths {}
set stitched 0
set latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port "scan_in\[$chain\]"
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    lappend chain_faults "$port is missing"
    continue
  }
  set net [$bterm getNet]
  set flops 0
  set domains {}
  set last NULL
  while { 1 } {
    set inst [next_stage $net]
    if { $inst eq "NULL" } {
      break
    }
    if { [regexp {^DLL} [cell_of $inst]] } {
      lappend domains latch
      incr latches
      set net [[$inst findITerm Q] getNet]
    } else {
      set domain [lindex [root_of [[$inst findITerm CLK] getNet]] 0]
      if { [lindex $domains end] ne $domain } {
        lappend domains $domain
      }
      incr flops
      set net [[$inst findITerm QN] getNet]
      set last $inst
    }
    if { $flops > $scan_flops } {
      lappend chain_faults "chain $chain loops"
      break
    }
  }
  lappend lengths $flops
  incr stitched $flops
  if { ![reaches_port $net "scan_out\[$chain\]"] } {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  }
  if { $domains ni {clk {pclk latch clk}} } {
    lappend chain_faults "chain $chain runs through [join $domains {, }]"
  }
  if { $last ne "NULL" && [regexp $first_stage_pattern [$last getName]] } {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
  if { ![dict exists $listed $chain] || [dict get $listed $chain] != $flops } {
    lappend chain_faults "chain $chain has $flops flops, the chain file [expr { [dict exists $listed $chain] ? [dict get $listed $chain] : {none} }]"
  }
}
if { $stitched != $scan_flops } {
  lappend chain_faults "$stitched of $scan_flops scan flops are in chains"
}
if { $latches != 1 } {
  lappend chain_faults "$latches lockup latches"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
report [expr { [llength $chain_faults] == 0 && $longest - $shortest <= 1 }] "scan chains" \
  "$chain_count chains of $shortest to $longest flops, [llength $chain_faults] faults [lrange $chain_faults 0 3]"

# Scan enable reaches every SE through a buffer tree
set enable_faults {}
set worst_fanout 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while { [llength $frontier] > 0 } {
  set next {}
  foreach net $frontier {
    set loads [loads_of $net]
    set worst_fanout [expr { max($worst_fanout, [llength $loads]) }]
    foreach iterm $loads {
      if { [regexp {^(BUF|HB|INV|CKINV)} [cell_of [$iterm getInst]]] } {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [cell_of $inst]] } {
    lassign [root_of [[$inst findITerm SE] getNet]] root inverted
    if { $root ne "scan_en" || $inverted } {
      lappend enable_faults [$inst getName]
    }
  }
}
report [expr { [llength $enable_faults] == 0 && $worst_fanout <= $enable_fanout }] "scan enable" \
  "largest fanout $worst_fanout (limit $enable_fanout), [llength $enable_faults] flops off the tree [lrange $enable_faults 0 2]"

# =============================================================================
# Routing layers
# =============================================================================
set layer_faults {}
foreach variable {signal_layers clock_layers} {
  set range [set settings::$variable]
  if { ![regexp {^M([0-9])-M([0-9])$} $range -> bottom top] || $bottom < 1 || $top > 7 } {
    lappend layer_faults "$variable $range"
  }
}
if { ![regexp {^M[0-9]-(M[0-9])$} $settings::signal_layers -> top] || $top ne $top_signal_layer } {
  lappend layer_faults "signals end below $top_signal_layer"
}
report [expr { [llength $layer_faults] == 0 }] "routing layers" \
  "signals $settings::signal_layers, clocks $settings::clock_layers [join $layer_faults {, }]"

# =============================================================================
# Result
# =============================================================================
puts "floorplan check: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
