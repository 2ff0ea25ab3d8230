# -----------------------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by their scan twins
# -----------------------------------------------------------------------------
# Sourced after the floorplan, on the loaded block. Every flop keeps its
# instance name. SE goes to scan_en, and SI loops back to the flop's own output
# until the stitch after global placement, so the function with scan_en low is
# unchanged and placement sees no pull from SI.

set block        [ord::get_db_block]
set db           [ord::get_db]
set enable_port  scan_en

# -----------------------------------------------------------------------------
# Masters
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

# -----------------------------------------------------------------------------
# Scan enable net
# -----------------------------------------------------------------------------
set enable_term [$block findBTerm $enable_port]
if { $enable_term eq "NULL" } {
  error "scan swap: port $enable_port is missing"
}
set enable_net [$enable_term getNet]

# -----------------------------------------------------------------------------
# Flops to swap
# -----------------------------------------------------------------------------
# DFF<edge><output>x<drive>: the Q-output flop (x4 only) gets an inverter on D,
# because every scan twin drives QN alone.
set flops {}
set unscannable {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFF[HL]QN?x[0-9]_ASAP7_75t_(R|L|SL)$} $master_name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|SDF)} $master_name] && ![regexp {^SDF[HL]x[0-9]_} $master_name] } {
    lappend unscannable "[$inst getName] ($master_name)"
  }
}
if { [llength $unscannable] > 0 } {
  error "scan swap: flops without a scan twin: [join [lrange $unscannable 0 9] {, }]"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
set swapped    0
set inverters  0
array set cell_count {}
foreach inst $flops {
  set name        [$inst getName]
  set master_name [[$inst getMaster] getName]
  regexp {^DFF([HL])(QN?)x([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge output drive vt

  set scan_master [scan_find_master $db SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if { $scan_master eq "NULL" } {
    error "scan swap: no scan master for $master_name"
  }

  set clock_net  [[$inst findITerm CLK] getNet]
  set data_net   [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm $output] getNet]
  if { $clock_net eq "NULL" || $data_net eq "NULL" } {
    error "scan swap: $name has no clock or no data input"
  }
  set module     [$inst getModule]
  set location   [$inst getLocation]
  set orient     [$inst getOrient]
  set status     [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name 0 $module]
  if { $status ne "NONE" && $status ne "UNPLACED" } {
    $scan setLocation {*}$location
    $scan setOrient $orient
    $scan setPlacementStatus PLACED
  }

  # Unloaded outputs still get a net so the flop can sit in a chain
  if { $output_net eq "NULL" } {
    set output_net [odb::dbNet_create $block "${name}_scan_output"]
  }

  if { $output eq "Q" } {
    set inverter_master [scan_find_master $db INVx1_ASAP7_75t_${vt}]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_scan_inverter" 0 $module]
    set inverted_net [odb::dbNet_create $block "${name}_scan_d"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverters
  }

  [$scan findITerm CLK] connect $clock_net
  [$scan findITerm D]   connect $data_net
  [$scan findITerm QN]  connect $output_net
  [$scan findITerm SE]  connect $enable_net
  [$scan findITerm SI]  connect $output_net

  incr swapped
  set key "$master_name -> [$scan_master getName]"
  if { [info exists cell_count($key)] } {
    incr cell_count($key)
  } else {
    set cell_count($key) 1
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
foreach key [lsort [array names cell_count]] {
  puts [format "scan swap: %-44s %6d" $key $cell_count($key)]
}
puts "scan swap: $swapped flops swapped, $inverters data inverters added"
