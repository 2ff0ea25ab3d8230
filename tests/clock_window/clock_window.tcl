#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# clock_window.tcl  Clock arrival window of registers and SRAMs at SS
# -----------------------------------------------------------------------------
# Under tclsh the script checks its inputs and runs itself in openroad, which
# passes no arguments to a script, so the options travel in the environment.
# The routed layout is timed with its extracted parasitics. With -inject sram
# the read clock of one SRAM is moved onto the clk port net after the layout
# is read, and with -inject pclk the clock pin of one APB register onto the
# pclk port net; the check must then fail. -sinks takes triples of instance
# pattern, clock and count: exactly that many registers of the layout must
# match each pattern, and every one of them must be a sink of that clock.

# =============================================================================
# Targets, in ps after the clk port
# =============================================================================
set window_early   320.0
set window_late    380.0
set skew_limit     60.0

# pclk has no insertion target, only the skew limit.
set apb_skew_limit 60.0

# A clk port net with more loads than this has no tree.
set root_fanout    64

# Registers at each edge, found from these ports
set port_groups {
  {dispatch  input  disp_*}
  {credit    output credit_*}
  {issue     output iss_*}
  {south     input  ld_*}
  {south     output train_*}
}

# =============================================================================
# Launch from tclsh
# =============================================================================
if { [info commands ord::get_db_block] eq "" } {
  proc fail { message } {
    puts "clock window: FAIL, $message"
    exit 1
  }

  set here [file dirname [file normalize [info script]]]
  set root [file dirname [file dirname $here]]
  set options(-flow)   [file join $root build flow]
  set options(-def)    ""
  set options(-spef)   ""
  set options(-sdc)    [file join $root constraints func.sdc]
  set options(-work)   [file join $root build checks clock_window]
  set options(-inject) ""
  set options(-sinks)  ""
  foreach { option value } $argv {
    if { ![info exists options($option)] || $value eq "" } {
      fail "unknown option $option"
    }
    set options($option) $value
  }

  # The final layout is the last ECO round's, whose folder holds the SPEF.
  set flow $options(-flow)
  foreach stage {final eco_shift eco} {
    set candidate [file join $flow $stage phlox_iq.def]
    if { $options(-def) eq "" && [file isfile $candidate] } {
      set options(-def) $candidate
    }
  }
  if { $options(-spef) eq "" && $options(-def) ne "" } {
    set stage_dir [file dirname $options(-def)]
    if { [file tail $stage_dir] eq "final" } {
      set stage_dir [file join [file dirname $stage_dir] eco_shift]
    }
    set options(-spef) [file join $stage_dir phlox_iq.spef]
  }
  if { $options(-def) eq "" } {
    fail "no routed layout under $flow (final, eco_shift or eco)"
  }
  foreach option {-def -sdc -spef} {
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
  foreach option {-def -spef -sdc -work} {
    set value $options($option)
    set ::env(CLOCK_WINDOW_[string toupper [string range $option 1 end]]) \
      [expr { $value eq "" ? "" : [file normalize $value] }]
  }
  set ::env(CLOCK_WINDOW_INJECT) $options(-inject)
  if { $options(-inject) ni {"" sram pclk} } {
    fail "unknown injection $options(-inject)"
  }
  if { [catch { llength $options(-sinks) } length] || $length % 3 != 0 } {
    fail "-sinks takes triples of pattern, clock and count"
  }
  foreach { sink_pattern sink_clock sink_count } $options(-sinks) {
    if { $sink_clock ni {clk pclk} || ![string is integer -strict $sink_count] || $sink_count < 1 } {
      fail "-sinks entry $sink_pattern $sink_clock $sink_count is not a pattern, clk or pclk, and a count"
    }
  }
  set ::env(CLOCK_WINDOW_SINKS) $options(-sinks)
  set log [file join $options(-work) openroad.log]
  set status [catch { exec openroad -no_init -no_splash -exit -threads 2 [info script] >& $log } message]
  set stream [open $log]
  set output [read $stream]
  close $stream
  foreach line [split $output \n] {
    if { [string match "clock window:*" $line] || [string match "  *" $line] } {
      puts $line
    }
  }
  if { $status != 0 || ![regexp -line {^clock window: PASS$} $output] } {
    fail "see $log"
  }
  exit 0
}

# =============================================================================
# Results
# =============================================================================
set faults {}

proc fault { text } {
  global faults
  lappend faults $text
  puts "clock window: fault, $text"
}

# Count, earliest, latest and mean of a dict of pin arrivals
proc summary { arrivals } {
  set times [dict values $arrivals]
  if { [llength $times] == 0 } {
    return [list 0 0 0 0]
  }
  set sum [tcl::mathop::+ {*}$times]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr { $sum / [llength $times] }]]
}

proc summary_line { label arrivals } {
  lassign [summary $arrivals] count earliest latest mean
  return [format "  %-22s %6d %8.1f %8.1f %8.1f %8.1f" $label $count $earliest $latest \
            [expr { $latest - $earliest }] $mean]
}

# =============================================================================
# Design at SS
# =============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

set releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for { group release } $releases {
    set name asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib
    if { ![file exists $lib_dir/$name] } {
      append name .gz
    }
    read_liberty $lib_dir/$name
  }
}
read_liberty $lib_dir/fakeregfile_32x46.lib

set layout $::env(CLOCK_WINDOW_DEF)
if { [file extension $layout] eq ".odb" } {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]

# Generated bad input
set port_nets {}
foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    fault "the layout has no $clock port net"
    puts "clock window: FAIL"
    exit 1
  }
  dict set port_nets $clock [$port getNet]
}

if { $::env(CLOCK_WINDOW_INJECT) eq "sram" } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set pin [$inst findITerm rclk]
      $pin disconnect
      $pin connect [dict get $port_nets clk]
      puts "clock window: rclk of [$inst getName] moved onto the clk port net"
      break
    }
  }
}

# Port delays play no part in clock arrival, so the constraints are read as
# before the tree and the clocks propagated afterwards. This saves a full
# timing update inside the mean arrival helper.
set ::clock_tree_built 0
read_sdc $::env(CLOCK_WINDOW_SDC)
set_propagated_clock [all_clocks]

# The pclk injection picks its register by timing, so it follows the constraints.
if { $::env(CLOCK_WINDOW_INJECT) eq "pclk" } {
  set pin [lindex [all_registers -clock pclk -clock_pins] 0]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  $iterm disconnect
  $iterm connect [dict get $port_nets pclk]
  puts "clock window: [get_full_name $pin] moved onto the pclk port net"
}
read_spef $::env(CLOCK_WINDOW_SPEF)
set parasitics "extracted, [file tail $::env(CLOCK_WINDOW_SPEF)]"

# =============================================================================
# Tree
# =============================================================================
set root_loads [llength [[dict get $port_nets clk] getITerms]]
if { $root_loads > $root_fanout } {
  fault "the clk port net drives $root_loads pins directly, so the layout has no clock tree"
}

# =============================================================================
# Arrivals
# =============================================================================
# Each pin's arrival is taken midway between its early and late rise arrivals,
# which takes out the 5% derates of the constraints.
proc arrival_of { pin } {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if { ![string is double -strict $early] || ![string is double -strict $late] } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# A clock gate drives a clock and is no sink of the tree.
proc gates_clock { inst } {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { [$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

set unclocked {}
set clocked {}
foreach clock {clk pclk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] || [gates_clock $inst] } {
      continue
    }
    set time [arrival_of $pin]
    if { $time eq "" } {
      lappend unclocked [get_full_name $pin]
      continue
    }
    dict set arrivals [$inst getName] $time
    dict set clocked [$inst getName] $clock
  }
  set register_arrivals($clock) $arrivals
}
set registers $register_arrivals(clk)
set apb_registers $register_arrivals(pclk)

# Every register of the layout must be a sink of one of the two clocks.
set registers_in_layout 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [gates_clock $inst] } {
    continue
  }
  incr registers_in_layout
  if { ![dict exists $clocked [$inst getName]] } {
    lappend missing [$inst getName]
  }
}

set srams {}
set sram_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr sram_count
  foreach name {rclk wclk} {
    set pin [get_pins -quiet "[$inst getName]/$name"]
    set time [expr { [llength $pin] ? [arrival_of $pin] : "" }]
    if { $time eq "" } {
      lappend unclocked "[$inst getName]/$name"
      continue
    }
    dict set srams "[$inst getName]/$name" $time
  }
}

if { [dict size $registers] == 0 } {
  fault "no register is clocked by clk"
}
if { [dict size $apb_registers] == 0 } {
  fault "no register is clocked by pclk"
}
if { [llength $missing] > 0 } {
  fault "[llength $missing] of $registers_in_layout registers see neither clk nor pclk: [lrange $missing 0 2]"
}
if { $sram_count != 16 || [dict size $srams] != 32 } {
  fault "[dict size $srams] SRAM clock pins on $sram_count macros, not 32 on 16"
}
if { [llength $unclocked] > 0 } {
  fault "[llength $unclocked] clock pins see no clock edge: [lrange $unclocked 0 2]"
}

# =============================================================================
# Named sinks
# =============================================================================
set sink_groups {}
if { [info exists ::env(CLOCK_WINDOW_SINKS)] } {
  set sink_groups $::env(CLOCK_WINDOW_SINKS)
}
set named {}
foreach { sink_pattern sink_clock sink_count } $sink_groups {
  set matched {}
  set elsewhere {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [gates_clock $inst] } {
      continue
    }
    set name [$inst getName]
    if { ![string match $sink_pattern $name] } {
      continue
    }
    if { [dict exists $register_arrivals($sink_clock) $name] } {
      dict set matched $name [dict get $register_arrivals($sink_clock) $name]
    } else {
      lappend elsewhere $name
    }
  }
  lappend named [list $sink_pattern $sink_clock $sink_count $matched]
  if { [dict size $matched] + [llength $elsewhere] != $sink_count } {
    fault "[expr { [dict size $matched] + [llength $elsewhere] }] registers match $sink_pattern, not $sink_count"
  }
  if { [llength $elsewhere] > 0 } {
    fault "[llength $elsewhere] registers matching $sink_pattern are no $sink_clock sinks: [lrange $elsewhere 0 2]"
  }
}

# =============================================================================
# Port registers
# =============================================================================
set groups {}
foreach entry $port_groups {
  lassign $entry name direction pattern
  set ports [get_ports -quiet $pattern]
  if { [llength $ports] == 0 } {
    fault "no port matches $pattern"
    continue
  }
  if { $direction eq "input" } {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  set found 0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst ne "NULL" && [dict exists $registers [$inst getName]] } {
      dict set groups $name [$inst getName] [dict get $registers [$inst getName]]
      incr found
    }
  }
  if { $found == 0 } {
    fault "no register found behind $pattern"
  }
}

# =============================================================================
# Window
# =============================================================================
set all [dict merge $registers $srams]
set outside {}
dict for { pin time } $all {
  if { $time < $window_early || $time > $window_late } {
    lappend outside [list $time $pin]
  }
}
set outside [lsort -real -index 0 $outside]
lassign [summary $all] count earliest latest mean
set skew [expr { $latest - $earliest }]
lassign [summary $apb_registers] apb_count apb_earliest apb_latest apb_mean
set apb_skew [expr { $apb_latest - $apb_earliest }]

set report [open [file join $::env(CLOCK_WINDOW_WORK) report.txt] w]
set lines {}
lappend lines "clock window: [file tail $::env(CLOCK_WINDOW_DEF)] at SS, parasitics $parasitics"
lappend lines [format "  %-22s %6s %8s %8s %8s %8s" "clock pins (ps)" count earliest latest spread mean]
lappend lines [summary_line "registers" $registers]
lappend lines [summary_line "SRAM clock pins" $srams]
foreach name {dispatch credit issue south} {
  if { [dict exists $groups $name] } {
    lappend lines [summary_line "$name registers" [dict get $groups $name]]
  }
}
lappend lines [summary_line "all" $all]
lappend lines [summary_line "pclk registers" $apb_registers]
foreach entry $named {
  lassign $entry sink_pattern sink_clock sink_count matched
  lappend lines "[summary_line "named $sink_clock sinks" $matched]  $sink_pattern"
}
lappend lines [format "  clk: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), window %.0f to %.0f ps" \
                 $latest $window_late $skew $skew_limit $window_early $window_late]
lappend lines [format "  pclk: insertion %.1f ps, skew %.1f ps (limit %.0f)" $apb_latest $apb_skew $apb_skew_limit]
lappend lines "  [expr { $count + $apb_count }] clock pins of $registers_in_layout registers and $sram_count SRAMs"
lappend lines "  [llength $outside] of $count clk pins outside the window"
set shown $outside
if { [llength $outside] > 10 } {
  set shown [concat [lrange $outside 0 4] [lrange $outside end-4 end]]
}
foreach entry $shown {
  lappend lines [format "    %8.1f  %s" {*}$entry]
}
foreach line $lines {
  puts $line
  puts $report $line
}
foreach pin [dict keys $srams] {
  puts $report [format "  sram %8.1f  %s" [dict get $srams $pin] $pin]
}
close $report

if { $count == 0 || [llength $outside] > 0 || $latest > $window_late || $skew > $skew_limit } {
  fault "clk arrivals leave the window"
}
if { $apb_count == 0 || $apb_skew > $apb_skew_limit } {
  fault "pclk arrivals spread over more than $apb_skew_limit ps"
}
puts "clock window: [expr { [llength $faults] == 0 ? {PASS} : {FAIL} }]"
if { [llength $faults] > 0 } {
  exit 1
}
