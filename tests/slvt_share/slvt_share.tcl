#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# slvt_share.tcl  SLVT share of the standard cells
# -----------------------------------------------------------------------------
# Cells count by their LEF class: CORE, CORE TIEHIGH and CORE TIELOW, which
# are the logic, flops, clock gates and clock tree buffers. Fill and decap
# (CORE SPACER), taps (CORE WELLTAP) and the SRAM macros (BLOCK) are left out.

set share_limit 32.0

proc fail { message } {
  puts "slvt share: FAIL, $message"
  exit 1
}

# =============================================================================
# Options
# =============================================================================
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set options(-def)     ""
set options(-netlist) ""
foreach { option value } $argv {
  if { ![info exists options($option)] || $value eq "" } {
    fail "unknown option $option"
  }
  set options($option) $value
}
if { $options(-def) eq "" && $options(-netlist) eq "" } {
  foreach stage {final route cts place} {
    set candidate [file join $root build flow $stage phlox_iq.def]
    if { [file isfile $candidate] } {
      set options(-def) $candidate
      break
    }
  }
  if { $options(-def) eq "" } {
    fail "no layout under build/flow (final, route, cts or place); give -def or -netlist"
  }
}
if { $options(-def) ne "" && $options(-netlist) ne "" } {
  fail "give -def or -netlist, not both"
}
set source [expr { $options(-def) ne "" ? $options(-def) : $options(-netlist) }]
if { ![file isfile $source] } {
  fail "$source is missing"
}
if { ![info exists ::env(FLOW_HOME)] } {
  fail "FLOW_HOME is not set"
}

# =============================================================================
# Cell classes from the kit's LEF
# =============================================================================
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set classes {}
foreach name {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a
              asap7sc7p5t_28_SL_1x_220121a fakeregfile_32x46} {
  set path $lef_dir/$name.lef
  if { ![file isfile $path] } {
    fail "$path is missing"
  }
  set stream [open $path]
  set master ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^MACRO\s+(\S+)} $line -> master] } {
      continue
    }
    if { $master ne "" && [regexp {^\s+CLASS\s+([^;]+?)\s*;} $line -> class] } {
      dict set classes $master $class
      set master ""
    }
  }
  close $stream
}
if { [dict size $classes] < 600 } {
  fail "only [dict size $classes] cells read from $lef_dir"
}

# =============================================================================
# Instances
# =============================================================================
# {instance master} pairs, from the COMPONENTS section of a DEF or the cell
# instances of a flat netlist.
set instances {}
set stream [open $source]
if { $options(-def) ne "" } {
  set declared -1
  set inside 0
  while { [gets $stream line] >= 0 } {
    if { [regexp {^COMPONENTS\s+([0-9]+)\s*;} $line -> declared] } {
      set inside 1
    } elseif { [regexp {^END\s+COMPONENTS} $line] } {
      set inside 0
    } elseif { $inside && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master] } {
      lappend instances $name $master
    }
  }
  if { $declared < 0 || [llength $instances] / 2 != $declared } {
    close $stream
    fail "$source declares $declared components, [expr { [llength $instances] / 2 }] read"
  }
} else {
  set keywords {module input output inout wire assign endmodule reg}
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name] && $master ni $keywords } {
      lappend instances $name $master
    }
  }
}
close $stream
if { [llength $instances] == 0 } {
  fail "no cell instance in $source"
}

# =============================================================================
# Count
# =============================================================================
set counted {}
set excluded {}
set flavours {R 0 L 0 SL 0}
set kinds {}
set unknown {}
foreach { name master } $instances {
  if { ![dict exists $classes $master] } {
    lappend unknown $master
    continue
  }
  set class [dict get $classes $master]
  if { $class ni {CORE {CORE TIEHIGH} {CORE TIELOW}} } {
    switch -glob -- $class/$master {
      BLOCK*        { set kind macros }
      *WELLTAP*     { set kind taps }
      *SPACER/DECAP* { set kind decap }
      *SPACER*      { set kind fill }
      default       { set kind "other ($class)" }
    }
    dict incr excluded $kind
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] } {
    lappend unknown $master
    continue
  }
  switch -glob -- $name/$master {
    */ICG*                         { set kind "clock gates" }
    clkbuf*/* - clkload*/* - */CKINV* { set kind "clock tree cells" }
    */SDF* - */DFF* - */DHL* - */DLL* { set kind "flops and latches" }
    default                        { set kind "logic" }
  }
  dict incr flavours $flavour
  dict incr kinds "$kind $flavour"
  dict incr kinds "$kind all"
}
if { [llength $unknown] > 0 } {
  fail "no LEF class for [llength $unknown] cells, such as [lrange [lsort -unique $unknown] 0 2]"
}

set total [tcl::mathop::+ {*}[dict values $flavours]]
if { $total == 0 } {
  fail "no standard cell counted in $source"
}
set share [expr { 100.0 * [dict get $flavours SL] / $total }]

# =============================================================================
# Report
# =============================================================================
puts "slvt share: [file tail $source], $total standard cells"
puts [format "  %-20s %8s %8s %8s %8s" kind RVT LVT SLVT all]
foreach kind {"flops and latches" "clock gates" "clock tree cells" "logic"} {
  set row [format "  %-20s" $kind]
  foreach flavour {R L SL all} {
    set key "$kind $flavour"
    append row [format " %8d" [expr { [dict exists $kinds $key] ? [dict get $kinds $key] : 0 }]]
  }
  puts $row
}
puts [format "  %-20s %8d %8d %8d %8d" total [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] $total]
set left_out {}
dict for { kind count } $excluded {
  lappend left_out "$count $kind"
}
puts "  left out: [expr { [llength $left_out] ? [join $left_out {, }] : {nothing} }]"
puts [format "  SLVT share %.2f%% (limit %.0f%%)" $share $share_limit]

if { $share > $share_limit } {
  fail [format "SLVT share %.2f%% is over %.0f%%" $share $share_limit]
}
puts "slvt share: PASS"
