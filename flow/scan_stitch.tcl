# -----------------------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by placed location
# -----------------------------------------------------------------------------
# Sourced after global placement, on the loaded block, once scan_swap.tcl has
# run. The hook may be sourced inside a procedure, so the procedures below take
# everything they need as arguments.

set block          [ord::get_db_block]
set db             [ord::get_db]
set chain_count    16
set core_clock     clk
set head_clock     pclk
set enable_port    scan_en
set input_prefix   scan_in
set output_prefix  scan_out
set enable_fanout  20
set enable_buffer  BUFx4_ASAP7_75t_R
set lockup_cell    DLLx1_ASAP7_75t_R

# First stages of phlox_sync (meta) and phlox_reset_sync (release_meta)
set first_stage_pattern {(^|\.)(release_)?meta(\\\[|\$|$)}

set chain_file     scan_chains.txt
foreach variable {SCAN_CHAIN_FILE STAGE_OUT RESULTS_DIR} {
  if { [info exists ::env($variable)] } {
    set chain_file $::env($variable)
    if { $variable ne "SCAN_CHAIN_FILE" } {
      set chain_file [file join $chain_file scan_chains.txt]
    }
    break
  }
}

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------
proc scan_find_master { db name } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt] } {
    return [$db findMaster $name]
  }
  foreach flavour [list $vt R L SL] {
    set master [$db findMaster ${stem}${flavour}]
    if { $master ne "NULL" } {
      return $master
    }
  }
  return NULL
}

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_cell { inst } {
  return [[$inst getMaster] getName]
}

proc scan_pin { iterm } {
  return [[$iterm getMTerm] getName]
}

proc scan_reconnect { iterm net } {
  $iterm disconnect
  $iterm connect $net
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Port location, or an empty list before the pins are placed
proc scan_port_location { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan stitch: port $name is missing"
  }
  set status [$bterm getFirstPinPlacementStatus]
  lassign [$bterm getFirstPinLocation] found x y
  if { !$found || $status eq "NONE" || $status eq "UNPLACED" } {
    return {}
  }
  return [list $x $y]
}

# Root port of a clock net through buffers, inverters and clock gates,
# with the count of inversions on the way
proc scan_root_port { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $inverted $net]
      }
    }
    set driver [scan_driver $net]
    if { $driver eq "NULL" } {
      return [list "" $inverted $net]
    }
    set inst [$driver getInst]
    set master_name [scan_cell $inst]
    if { [regexp {^ICG} $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {^(INV|CKINV)} $master_name] } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return [list "" $inverted $net]
    }
    if { $net eq "NULL" } {
      return [list "" $inverted NULL]
    }
  }
  return [list "" $inverted NULL]
}

# A flop whose output reaches the data input of exactly one other flop, and
# nothing else, through buffers and at most two gates (a synchronous reset,
# say) may be a synchronizer's first stage.
proc scan_feeds_one_flop { net } {
  set frontier [list [list $net 0]]
  set flops {}
  for { set step 0 } { [llength $frontier] > 0 } { incr step } {
    if { $step > 16 } {
      return 0
    }
    set next {}
    foreach entry $frontier {
      lassign $entry net gates
      if { $net eq "NULL" } {
        continue
      }
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] ne "INPUT" } {
          return 0
        }
      }
      foreach iterm [scan_loads $net] {
        set inst [$iterm getInst]
        set cell [scan_cell $inst]
        set pin  [scan_pin $iterm]
        if { $pin eq "SI" || $pin eq "SE" } {
          continue
        } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $cell] && $pin eq "D" } {
          lappend flops [$inst getName]
          continue
        } elseif { [regexp {^(SDF|DFF|DLL|DHL|ICG)} $cell] || [[$inst getMaster] isBlock] } {
          return 0
        } elseif { [regexp {^(BUF|HB|INV)} $cell] } {
          set depth $gates
        } elseif { $gates < 2 } {
          set depth [expr { $gates + 1 }]
        } else {
          return 0
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend next [list [$output getNet] $depth]
          }
        }
      }
    }
    set frontier $next
  }
  return [expr { [llength [lsort -unique $flops]] == 1 }]
}

# A first stage, by its name or its fanout, must not end a chain or the head
# segment, because the port or lockup latch behind it would be a second load
# on the crossing.
proc scan_first_stage { inst pattern } {
  return [expr { [regexp $pattern [$inst getName]] || [scan_feeds_one_flop [[$inst findITerm QN] getNet]] }]
}

# Move the last element that may end a chain to the end of the list
proc scan_safe_tail { elements pattern } {
  set last [expr { [llength $elements] - 1 }]
  for { set index $last } { $index >= 0 } { incr index -1 } {
    set inst [lindex $elements $index 0]
    if { ![scan_first_stage $inst $pattern] } {
      set element [lindex $elements $index]
      return [linsert [lreplace $elements $index $index] end $element]
    }
  }
  error "scan stitch: no flop of [llength $elements] may end the segment"
}

# Down one half of a strip and back up the other, from the end nearer the pins
proc scan_strip_order { elements from_top } {
  set by_x   [lsort -integer -index 1 $elements]
  set middle [expr { [llength $by_x] / 2 }]
  set down   [lsort -integer -index 2 [lrange $by_x 0 [expr { $middle - 1 }]]]
  set up     [lsort -integer -index 2 [lrange $by_x $middle end]]
  if { $from_top } {
    return [concat [lreverse $down] $up]
  }
  return [concat $down [lreverse $up]]
}

# Nearest-neighbour path through a small group, from a start point
proc scan_path_order { elements x y } {
  set order {}
  while { [llength $elements] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach element $elements {
      set distance [expr { abs([lindex $element 1] - $x) + abs([lindex $element 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set element [lindex $elements $best]
    lappend order $element
    set elements [lreplace $elements $best $best]
    lassign $element inst x y
  }
  return $order
}

# Nets of a buffer tree, from its source
proc scan_tree_nets { source } {
  set frontier [list $source]
  set nets {}
  while { [llength $frontier] > 0 } {
    set next {}
    foreach net $frontier {
      lappend nets $net
      foreach iterm [scan_loads $net] {
        if { [regexp {^(BUF|HB|INV)} [scan_cell [$iterm getInst]]] } {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $nets
}

# Groups of at most limit items by recursive bisection of their bounding box
proc scan_bisect { items limit } {
  if { [llength $items] <= $limit } {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items { lindex $item 1 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 2 }]]
  set axis [expr { ([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $items]
  set middle [expr { [llength $sorted] / 2 }]
  return [concat [scan_bisect [lrange $sorted 0 [expr { $middle - 1 }]] $limit] \
                 [scan_bisect [lrange $sorted $middle end] $limit]]
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
set enable_term [$block findBTerm $enable_port]
if { $enable_term eq "NULL" } {
  error "scan stitch: port $enable_port is missing"
}
set pins_placed 1
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set input_location($chain)  [scan_port_location $block "${input_prefix}\[$chain\]"]
  set output_location($chain) [scan_port_location $block "${output_prefix}\[$chain\]"]
  if { $input_location($chain) eq "" || $output_location($chain) eq "" } {
    set pins_placed 0
  }
}
set die [$block getDieArea]
set die_middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
set core_flops {}
set head_flops {}
set problems {}
array set clock_root {}
foreach inst [$block getInsts] {
  set master_name [scan_cell $inst]
  if { [regexp {^DFF} $master_name] } {
    lappend problems "[$inst getName] is not a scan flop ($master_name)"
    continue
  }
  if { ![regexp {^SDF([HL])x} $master_name -> edge] } {
    continue
  }
  if { $edge ne "H" } {
    lappend problems "[$inst getName] is clocked on the falling edge ($master_name)"
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net eq "NULL" } {
    lappend problems "[$inst getName] has no clock"
    continue
  }
  set key [$clock_net getName]
  if { ![info exists clock_root($key)] } {
    set clock_root($key) [scan_root_port $clock_net]
  }
  lassign $clock_root($key) root inverted root_net
  if { $inverted } {
    lappend problems "[$inst getName] has an inverted clock from $root"
    continue
  }
  set element [concat [list $inst] [scan_center $inst]]
  if { $root eq $core_clock } {
    lappend core_flops $element
  } elseif { $root eq $head_clock } {
    lappend head_flops $element
    set head_root_net $root_net
  } else {
    lappend problems "[$inst getName] is clocked from '$root', neither $core_clock nor $head_clock"
  }
}
if { [llength $problems] > 0 } {
  error "scan stitch: [llength $problems] flops can't be stitched: [join [lrange $problems 0 9] {; }]"
}

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------
set core_count  [llength $core_flops]
set head_count  [llength $head_flops]
set total       [expr { $core_count + $head_count }]
set base_length [expr { $total / $chain_count }]
set longer      [expr { $total % $chain_count }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length($chain) [expr { $base_length + ($chain < $longer ? 1 : 0) }]
}
if { $head_count >= $base_length } {
  error "scan stitch: $head_count $head_clock flops exceed one chain of $base_length"
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# The core flops are cut into vertical strips of equal count, west to east.
# Chains take the strips in the order of their pins along the edge, and the
# head flops join the chain whose strip lies under their centre.
set core_flops [lsort -integer -index 1 $core_flops]
if { $pins_placed } {
  set keys {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lappend keys [list $chain [expr { ([lindex $input_location($chain) 0] + [lindex $output_location($chain) 0]) / 2 }]]
  }
  set strip_chain [lmap key [lsort -integer -index 1 $keys] { lindex $key 0 }]
} else {
  set strip_chain {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    lappend strip_chain $chain
  }
}

set head_strip 0
if { $head_count > 0 } {
  set head_x 0
  foreach element $head_flops {
    set head_x [expr { $head_x + [lindex $element 1] }]
  }
  set head_x [expr { $head_x / $head_count }]
  set rank 0
  foreach element $core_flops {
    if { [lindex $element 1] >= $head_x } {
      break
    }
    incr rank
  }
  set head_strip [expr { min($chain_count - 1, $rank * $chain_count / max(1, $core_count)) }]
}
set head_chain [lindex $strip_chain $head_strip]

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------
set start 0
for { set strip 0 } { $strip < $chain_count } { incr strip } {
  set chain [lindex $strip_chain $strip]
  set size  $length($chain)
  if { $chain == $head_chain } {
    set size [expr { $size - $head_count }]
  }
  set members [lrange $core_flops $start [expr { $start + $size - 1 }]]
  incr start $size

  set from_top 1
  if { $pins_placed && [lindex $input_location($chain) 1] < $die_middle_y } {
    set from_top 0
  }
  set members [scan_strip_order $members $from_top]
  if { $pins_placed && [lindex $input_location($chain) 0] > [lindex $output_location($chain) 0] } {
    set members [lreverse $members]
  }
  set core_order($chain) [scan_safe_tail $members $first_stage_pattern]
}

set head_order {}
if { $head_count > 0 } {
  if { $pins_placed } {
    lassign $input_location($head_chain) start_x start_y
  } else {
    set start_x [$die xMin]
    set start_y [$die yMax]
  }
  set head_order [scan_safe_tail [scan_path_order $head_flops $start_x $start_y] $first_stage_pattern]
}

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# Port and placement buffering may already have split the net into a tree:
# every SE must reach the port through buffers and an even count of inverters.
array set enable_root {}
foreach element [concat $core_flops $head_flops] {
  set inst [lindex $element 0]
  set net [[$inst findITerm SE] getNet]
  if { $net eq "NULL" } {
    error "scan stitch: [$inst getName] has no scan enable"
  }
  set key [$net getName]
  if { ![info exists enable_root($key)] } {
    set enable_root($key) [scan_root_port $net]
  }
  lassign $enable_root($key) root inverted
  if { $root ne $enable_port || $inverted } {
    error "scan stitch: SE of [$inst getName] does not follow $enable_port"
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
set removable_nets {}
set link_length 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set elements {}
  foreach element $core_order($chain) {
    lappend elements [list [lindex $element 0] $core_clock 1]
  }
  if { $chain == $head_chain && $head_count > 0 } {
    set head_elements {}
    foreach element $head_order {
      lappend head_elements [list [lindex $element 0] $head_clock 1]
    }

    # Lockup latch, open while pclk is low, between the two clocks
    set last_head [lindex $head_order end 0]
    set lockup_master [scan_find_master $db $lockup_cell]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_latch]
    set lockup_net [odb::dbNet_create $block scan_lockup_q]
    lassign [scan_center $last_head] lockup_x lockup_y
    $lockup setLocation $lockup_x $lockup_y
    $lockup setPlacementStatus PLACED
    [$lockup findITerm CLK] connect $head_root_net
    [$lockup findITerm D]   connect [[$last_head findITerm QN] getNet]
    [$lockup findITerm Q]   connect $lockup_net
    set elements [concat $head_elements [list [list $lockup $head_clock 0]] $elements]
  }

  # Chain input, behind a port buffer if there is one
  set port_term [$block findBTerm "${input_prefix}\[$chain\]"]
  set net [$port_term getNet]
  set loads [scan_loads $net]
  while { [llength $loads] == 1 && [regexp {^BUF} [scan_cell [[lindex $loads 0] getInst]]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    set loads [scan_loads $net]
  }

  set previous {}
  foreach element $elements {
    set inst [lindex $element 0]
    if { [regexp {^DLL} [scan_cell $inst]] } {
      set net [[$inst findITerm Q] getNet]
    } else {
      scan_reconnect [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
    }
    if { $previous ne "" } {
      lassign [scan_center $previous] x0 y0
      lassign [scan_center $inst] x1 y1
      set link_length [expr { $link_length + abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    set previous $inst
  }

  # Chain output: walk back through port buffers to the constant and replace it
  set consumer [$block findBTerm "${output_prefix}\[$chain\]"]
  set consumer_net [$consumer getNet]
  while { 1 } {
    set driver [scan_driver $consumer_net]
    if { $driver eq "NULL" } {
      break
    }
    set driver_inst [$driver getInst]
    set driver_master [scan_cell $driver_inst]
    if { [regexp {^BUF} $driver_master] && [llength [scan_loads $consumer_net]] + [$consumer_net getBTermCount] == 1 } {
      set consumer [$driver_inst findITerm A]
      set consumer_net [$consumer getNet]
    } elseif { [regexp {^TIE(LO|HI)} $driver_master] } {
      break
    } else {
      error "scan stitch: ${output_prefix}\[$chain\] is driven by $driver_master [$driver_inst getName], not a constant"
    }
  }
  $consumer disconnect
  $consumer connect $net
  lappend removable_nets $consumer_net

  set chain_elements($chain) $elements
}

# Constant drivers left without loads
set removed_ties 0
foreach net [lsort -unique $removable_nets] {
  if { [llength [scan_loads $net]] == 0 && [$net getBTermCount] == 0 } {
    set driver [scan_driver $net]
    if { $driver ne "NULL" } {
      odb::dbInst_destroy [$driver getInst]
      incr removed_ties
    }
    odb::dbNet_destroy $net
  }
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------
# Every net of the enable tree with more than enable_fanout loads gets its own
# tree of buffers over groups of nearby loads.
set enable_nets [scan_tree_nets [$enable_term getNet]]

set buffer_master [scan_find_master $db $enable_buffer]
set tree_buffers 0
set tree_index 0
foreach source $enable_nets {
  set items {}
  foreach iterm [scan_loads $source] {
    lappend items [concat [list $iterm] [scan_center [$iterm getInst]]]
  }
  set level 0
  while { [llength $items] > $enable_fanout } {
    set next_items {}
    foreach group [scan_bisect $items $enable_fanout] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr { $x + [lindex $item 1] }]
        set y [expr { $y + [lindex $item 2] }]
      }
      set x [expr { $x / [llength $group] }]
      set y [expr { $y / [llength $group] }]
      set name "scan_enable_${tree_index}_${level}_[llength $next_items]"
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      set net [odb::dbNet_create $block $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach item $group {
        scan_reconnect [lindex $item 0] $net
      }
      set input [$buffer findITerm A]
      $input connect $source
      lappend next_items [list $input $x $y]
      incr tree_buffers
    }
    set items $next_items
    incr level
  }
  if { $level > 0 } {
    incr tree_index
  }
}

set enable_worst 0
set enable_nets_after [scan_tree_nets [$enable_term getNet]]
foreach net $enable_nets_after {
  set enable_worst [expr { max($enable_worst, [llength [scan_loads $net]]) }]
}

# -----------------------------------------------------------------------------
# Check by tracing from each scan input
# -----------------------------------------------------------------------------
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set expected $chain_elements($chain)
  set net [[[lindex $expected 0 0] findITerm SI] getNet]
  set flops 0
  foreach element $expected {
    set inst [lindex $element 0]
    if { [regexp {^DLL} [scan_cell $inst]] } {
      if { [[$inst findITerm D] getNet] ne $net } {
        error "scan stitch: chain $chain breaks at [$inst getName]"
      }
      set net [[$inst findITerm Q] getNet]
    } else {
      if { [[$inst findITerm SI] getNet] ne $net } {
        error "scan stitch: chain $chain breaks at [$inst getName]"
      }
      if { [[$inst findITerm SE] getNet] eq "NULL" } {
        error "scan stitch: [$inst getName] has no scan enable"
      }
      set net [[$inst findITerm QN] getNet]
      incr flops
    }
  }
  set output_term [$block findBTerm "${output_prefix}\[$chain\]"]
  set reached 0
  set trace $net
  for { set depth 0 } { $depth < 4 && !$reached } { incr depth } {
    if { [lsearch -exact [lmap bterm [$trace getBTerms] { $bterm getName }] [$output_term getName]] >= 0 } {
      set reached 1
      break
    }
    set next ""
    foreach iterm [scan_loads $trace] {
      if { [regexp {^BUF} [scan_cell [$iterm getInst]]] } {
        set candidate [[[$iterm getInst] findITerm Y] getNet]
        if { [lsearch -exact [lmap bterm [$candidate getBTerms] { $bterm getName }] [$output_term getName]] >= 0 } {
          set next $candidate
        }
      }
    }
    if { $next eq "" } {
      break
    }
    set trace $next
  }
  if { !$reached } {
    error "scan stitch: chain $chain does not reach [$output_term getName]"
  }
  lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
if { $longest - $shortest > 1 } {
  error "scan stitch: chain lengths $shortest to $longest differ by more than one"
}

# -----------------------------------------------------------------------------
# Chain description
# -----------------------------------------------------------------------------
# One header line a chain, then one line an element in shift order. The
# inversion column is 1 where the element's output is the complement of its
# scan input (every SDFH drives QN alone).
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# chain <index> <scan input> <scan output> <flops> <latches> <parity>"
puts $stream "# element <chain> <position> <instance> <cell> <clock> <inversion>"
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops 0
  set latches 0
  set parity 0
  foreach element $chain_elements($chain) {
    lassign $element inst clock inversion
    if { [regexp {^DLL} [scan_cell $inst]] } {
      incr latches
    } else {
      incr flops
    }
    set parity [expr { $parity ^ $inversion }]
  }
  puts $stream "chain $chain ${input_prefix}\[$chain\] ${output_prefix}\[$chain\] $flops $latches $parity"
  set position 0
  foreach element $chain_elements($chain) {
    lassign $element inst clock inversion
    puts $stream "element $chain $position [$inst getName] [scan_cell $inst] $clock $inversion"
    incr position
  }
}
close $stream

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set microns [$block getDbUnitsPerMicron]
puts "scan stitch: $chain_count chains of $shortest to $longest flops, $total in all"
puts "scan stitch: $head_count $head_clock flops lead chain $head_chain, then a lockup latch"
puts [format "scan stitch: chain links %.1f um in all" [expr { double($link_length) / $microns }]]
puts "scan stitch: $removed_ties constant drivers removed"
puts "scan stitch: scan enable tree of [llength $enable_nets_after] nets, $tree_buffers buffers added, largest fanout $enable_worst"
puts "scan stitch: chains written to $chain_file"
