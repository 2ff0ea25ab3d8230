#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# handoff_sdc.tcl  Hand-off constraints against the mode constraints
# -----------------------------------------------------------------------------
# Under tclsh the script checks its inputs and runs itself in the layout tool
# (PNR_RUN, set by make) twice for each mode: once with the mode's own
# constraints, which measure the mean clock arrival, and once with the
# hand-off copy alone. Both sessions time the hand-off netlist and SPEF at
# the three corners. Options travel in the environment. With -break drop the
# first set_input_delay line of each copy is left out, with -break source the
# copy sources /opt/signoff/sdc.tcl again, and with -break unmatched it names
# a port that does not exist; the check must then fail.

set corners   {slow typical fast}
set tolerance 0.1

# =============================================================================
# Session: timing probe
# =============================================================================
if { [info commands ord::get_db_block] ne "" } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lib_dir  $platform/lib/NLDM
  set handoff  $::env(HANDOFF_SDC_VIEWS)
  set sdc_file $::env(HANDOFF_SDC_FILE)
  set side     $::env(HANDOFF_SDC_SIDE)
  set probe    $::env(HANDOFF_SDC_PROBE)

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_32x46.lef

  set releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
  define_corners {*}$corners
  foreach corner $corners {
    set pvt [dict get {slow SS typical TT fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
      dict for {group release} $releases {
        set name asap7sc7p5t_${group}_${vt}_${pvt}_nldm_${release}.lib
        if { ![file exists $lib_dir/$name] } {
          append name .gz
        }
        read_liberty -corner $corner $lib_dir/$name
      }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
  }

  read_verilog $handoff/phlox_iq.v
  link_design phlox_iq

  # The mode's own constraints measure the tree on the extracted wires, as
  # the flow does, and loads that they set need the SPEF read again.
  if { $side eq "reference" } {
    foreach corner $corners {
      read_spef -corner $corner $handoff/phlox_iq.$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
  } else {
    puts "handoff sdc: reading $sdc_file"
    read_sdc $sdc_file
    puts "handoff sdc: read $sdc_file"
  }
  foreach corner $corners {
    read_spef -corner $corner $handoff/phlox_iq.$corner.spef
  }

  set stream [open $probe w]
  puts $stream "procedures [expr { [info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival] }]"

  # Clocks
  foreach clock [all_clocks] {
    set waveform [lmap edge [$clock waveform] { format %.4f [expr { $edge * 1e12 }] }]
    set sources [lsort [lmap pin [get_property $clock sources] { get_full_name $pin }]]
    puts $stream [list clock [get_name $clock] [format "period %.4f waveform %s propagated %s sources %s" \
      [get_property $clock period] $waveform [get_property $clock is_propagated] $sources]]
  }

  # Port arrivals and required times, which carry the reference pin's latency
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    regexp {^[^_\[]+} $name prefix
    dict lappend groups "$direction $prefix" $port
    set kind [expr { $direction eq "input" ? "arrival" : "required" }]
    foreach corner $corners {
      with_output_to_variable text [list report_$kind -scene $corner -digits 4 $port]
      puts $stream [list $kind "$corner $name" [join [split [string trim $text] "\n"] " | "]]
    }
  }

  # Worst slack of each port group and of the design
  proc worst { args } {
    set slack none
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
      set value [get_property $end slack]
      if { $slack eq "none" || $value < $slack } {
        set slack $value
      }
    }
    if { $slack eq "none" } {
      return none
    }
    return [format %.4f $slack]
  }
  foreach corner $corners {
    foreach delay {max min} {
      dict for {group ports} $groups {
        set side_option [expr { [string match input* $group] ? "-from" : "-to" }]
        puts $stream [list slack "$corner $delay $group" [worst $side_option $ports -path_delay $delay -scenes $corner]]
      }
      puts $stream [list slack "$corner $delay design" [worst -path_delay $delay -scenes $corner]]
    }
  }

  # Constraints as read, in the writer's form
  write_sdc -digits 4 $probe.sdc
  puts $stream "end"
  close $stream
  exit 0
}

# =============================================================================
# Launch from tclsh
# =============================================================================
proc fail { message } {
  puts "handoff sdc: FAIL, $message"
  exit 1
}

set self [file normalize [info script]]
set here [file dirname $self]
set root [file dirname [file dirname $here]]
set options(-handoff) [file join $root build handoff]
set options(-work)    [file join $root build checks handoff_sdc]
set options(-modes)   {func shift}
set options(-break)   none
set options(-constraints) constraints
foreach { option value } $argv {
  if { ![info exists options($option)] || $value eq "" } {
    fail "unknown option $option"
  }
  set options($option) $value
}
if { $options(-break) ni {none drop source unmatched} } {
  fail "unknown -break $options(-break)"
}

if { ![info exists ::env(PNR_RUN)] || [string trim $::env(PNR_RUN)] eq "" } {
  fail "no layout tool command in PNR_RUN"
}
set tool [string trim $::env(PNR_RUN)]
if { [auto_execok [lindex $tool 0]] eq "" } {
  fail "[lindex $tool 0] is not on the path"
}
if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}
set handoff [file normalize $options(-handoff)]
set inputs [list $handoff/phlox_iq.v]
foreach corner $corners {
  lappend inputs $handoff/phlox_iq.$corner.spef
}
foreach mode $options(-modes) {
  lappend inputs $handoff/$mode.sdc [file join $root $options(-constraints) $mode.sdc]
}
foreach input $inputs {
  if { ![file isfile $input] } {
    fail "$input is missing"
  }
}
set work [file normalize $options(-work)]
file mkdir $work

proc read_file { path } {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  return $text
}

proc write_file { path text } {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# One probe session; returns the probe as a dict, and its log.
proc run_probe { mode side sdc_file } {
  global tool work handoff self
  set probe $work/${mode}_$side.txt
  set log $work/${mode}_$side.log
  file delete $probe $probe.sdc
  set ::env(HANDOFF_SDC_VIEWS) $handoff
  set ::env(HANDOFF_SDC_FILE)  $sdc_file
  set ::env(HANDOFF_SDC_SIDE)  $side
  set ::env(HANDOFF_SDC_PROBE) $probe
  set status [catch { exec -ignorestderr {*}$tool $self > $log 2>@1 } message]
  if { $status } {
    puts [join [lrange [split [read_file $log] "\n"] end-20 end] "\n"]
    fail "the $side session of $mode ended with an error: $message"
  }
  if { ![file isfile $probe] } {
    fail "the $side session of $mode wrote no probe"
  }
  set probe_lines [split [string trim [read_file $probe]] "\n"]
  if { [lindex $probe_lines end] ne "end" } {
    fail "the probe of the $side session of $mode is cut short"
  }
  set values {}
  foreach line [lrange $probe_lines 0 end-1] {
    if { [llength $line] == 2 } {
      dict set values [lindex $line 0] [lindex $line 1]
    } elseif { [llength $line] == 3 } {
      dict set values "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
    } else {
      fail "unparsed probe line of $side $mode: $line"
    }
  }
  return [list $values [read_file $log]]
}

# Equal when the words agree and every number lies within the tolerance
set number_pattern {-?[0-9]+\.?[0-9]*(?:e[-+]?[0-9]+)?}
proc same { first second } {
  global tolerance number_pattern
  regsub -all -- $number_pattern $first "#" first_shape
  regsub -all -- $number_pattern $second "#" second_shape
  if { $first_shape ne $second_shape } {
    return 0
  }
  foreach a [regexp -all -inline -- $number_pattern $first] b [regexp -all -inline -- $number_pattern $second] {
    if { abs($a - $b) > $tolerance } {
      return 0
    }
  }
  return 1
}

# Written commands without comments, sorted
proc commands { path } {
  set lines {}
  foreach line [split [regsub -all {\\\n\s*} [read_file $path] " "] "\n"] {
    if { [string trim $line] ne "" && ![string match "#*" $line] } {
      lappend lines $line
    }
  }
  return [lsort $lines]
}

set failures {}
foreach mode $options(-modes) {
  set original [file join $root $options(-constraints) $mode.sdc]

  # Hand-off copy, and the bad input if asked for
  set text [read_file $handoff/$mode.sdc]
  if { $options(-break) eq "drop" } {
    if { ![regexp -line -indices {^set_input_delay .*\n} $text span] } {
      fail "no set_input_delay line to leave out of $mode.sdc"
    }
    puts "handoff sdc: $mode: left out [string trim [string range $text {*}$span]]"
    set text [string replace $text {*}$span]
  } elseif { $options(-break) eq "source" } {
    regsub -line {^current_design .*$} $text "&\nsource /opt/signoff/sdc.tcl" text
    puts "handoff sdc: $mode: the copy sources /opt/signoff/sdc.tcl"
  } elseif { $options(-break) eq "unmatched" } {
    append text "set_false_path -hold -to \[get_ports {iss_absent}\]\n"
    puts "handoff sdc: $mode: the copy names a port that does not exist"
  }
  set copy $work/$mode.sdc
  write_file $copy $text

  # Header and text
  set mode_failures {}
  set source_name $options(-constraints)/$mode.sdc
  if { ![regexp -line "^# $mode.sdc  Generated by flow/handoff_sdc.tcl from [string map {. \\.} $source_name]\$" $text] } {
    lappend mode_failures "the header does not name flow/handoff_sdc.tcl and $source_name"
  }
  foreach word [regexp -all -inline -line {^\s*source\s.*$|at_mean_arrival|mean_clock_arrival} $text] {
    lappend mode_failures "the copy holds '[string trim $word]'"
  }
  set references {}
  foreach { match pin } [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    lappend references $pin
  }
  set references [lsort -unique $references]
  puts "handoff sdc: $mode: [llength $references] reference pins [join $references {, }]"

  lassign [run_probe $mode reference $original] reference reference_log
  lassign [run_probe $mode resolved $copy] resolved resolved_log

  if { [dict get $reference procedures] != 1 } {
    lappend mode_failures "the mean arrival procedures were not loaded with the mode's own constraints"
  }
  if { [dict get $resolved procedures] != 0 } {
    lappend mode_failures "the mean arrival procedures were loaded with the hand-off copy"
  }

  # Messages while the copy is read
  if { ![regexp "handoff sdc: reading \[^\n\]*\n(.*)handoff sdc: read " $resolved_log -> reading] } {
    lappend mode_failures "the reading of the copy is not in its log"
  } else {
    foreach line [split $reading "\n"] {
      if { [regexp {WARNING|ERROR|Error|Warning} $line] } {
        lappend mode_failures "reading the copy: [string trim $line]"
      }
    }
  }

  # Clocks, port times and slacks
  set compared 0
  set mismatches {}
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $resolved]]] {
    if { $key eq "procedures" } {
      continue
    }
    incr compared
    if { ![dict exists $reference $key] || ![dict exists $resolved $key] } {
      lappend mismatches "$key only in the [expr { [dict exists $reference $key] ? {mode's own} : {copy's} }] session"
    } elseif { ![same [dict get $reference $key] [dict get $resolved $key]] } {
      lappend mismatches "$key: [join [dict get $reference $key]] against [join [dict get $resolved $key]]"
    }
  }
  set clocks [llength [lsearch -all [dict keys $reference] {clock *}]]
  set ports [llength [lsearch -all [dict keys $reference] {arrival slow *}]]
  incr ports [llength [lsearch -all [dict keys $reference] {required slow *}]]
  puts "handoff sdc: $mode: $clocks clocks, $ports ports, $compared values compared, [llength $mismatches] differ"
  foreach key [lsort [lsearch -all -inline [dict keys $reference] {slack slow *}]] {
    set group [lrange $key 3 end]
    set delay [lindex $key 2]
    set copy_value [expr { [dict exists $resolved $key] ? [dict get $resolved $key] : "missing" }]
    puts [format "handoff sdc: %-6s %-3s %-16s %12s %12s" $mode $delay $group [dict get $reference $key] $copy_value]
  }
  foreach mismatch [lrange $mismatches 0 9] {
    puts "handoff sdc: $mode: $mismatch"
  }
  if { [llength $mismatches] > 0 } {
    lappend mode_failures "[llength $mismatches] clock, port or slack values differ"
  }
  if { $compared == 0 || $ports == 0 } {
    lappend mode_failures "nothing was compared"
  }

  # Commands as each session holds them
  set own_commands [commands $work/${mode}_reference.txt.sdc]
  set copy_commands [commands $work/${mode}_resolved.txt.sdc]
  set only_own 0
  set only_copy 0
  foreach line $own_commands {
    if { [lsearch -sorted -exact $copy_commands $line] < 0 } {
      incr only_own
      if { $only_own <= 3 } {
        puts "handoff sdc: $mode: only with the mode's own: $line"
      }
    }
  }
  foreach line $copy_commands {
    if { [lsearch -sorted -exact $own_commands $line] < 0 } {
      incr only_copy
      if { $only_copy <= 3 } {
        puts "handoff sdc: $mode: only with the copy: $line"
      }
    }
  }
  puts "handoff sdc: $mode: [llength $own_commands] commands held, $only_own only with the mode's own, $only_copy only with the copy"
  if { $only_own + $only_copy > 0 || [llength $own_commands] == 0 } {
    lappend mode_failures "the commands held differ"
  }

  foreach failure $mode_failures {
    puts "handoff sdc: $mode: FAIL $failure"
    lappend failures "$mode: $failure"
  }
  if { [llength $mode_failures] == 0 } {
    puts "handoff sdc: $mode: PASS"
  }
}

if { [llength $failures] > 0 } {
  fail "[llength $failures] faults"
}
puts "handoff sdc: PASS"
