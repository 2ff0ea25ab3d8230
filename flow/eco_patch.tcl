# -----------------------------------------------------------------------------
# eco_patch.tcl  Functional ECO on the routed release database
# -----------------------------------------------------------------------------
# STAGE_IN is the final database of the frozen release, ECO_CONES the cells
# that scripts/eco_cones.py took from the patched netlist, ECO_CHAINS_IN the
# release's scan chain file. Every cell of the release stays where it is.
set stage_corners {slow fast}
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/place.tcl
source flow/settings/eco.tcl
source flow/setup.tcl
source flow/vt.tcl
source flow/report.tcl
source $::env(ECO_CONES)

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $stage_sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $signal_layers -clock $trunk_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Netlist helpers
# =============================================================================
proc odb_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc base_name {name} {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} $name] {} name
    return $name
}

proc new_name {name} {
    if {[string index $name 0] eq "_"} { return "eco$name" }
    return "eco_$name"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc is_sequential {inst} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} [[$inst getMaster] getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "eco: no cell $name" }
    return $master
}

set touched_nets [dict create]
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} { dict set touched_nets $net 1 }
}

proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Flops whose outputs have little setup slack in the release, read on its
# own extracted wires, never feed a new scan link.
foreach corner $stage_corners { read_spef -corner $corner $::env(ECO_START_SPEF) }
set tight_flops [dict create]
foreach pin [get_pins -hierarchical */QN] {
    if {[get_property $pin slack_max] < $link_slack} {
        dict set tight_flops [get_full_name [get_property $pin instance]] 1
    }
}
puts "eco: [dict size $tight_flops] flops have less than $link_slack ps of slack at their outputs"

# Registers of the release by RTL name
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        dict set registers [base_name [$inst getName]] $inst
    }
}

# =============================================================================
# Start cells
# =============================================================================
# The fill goes, and comes back after routing; every other cell of the
# release is a start cell that keeps its place.
remove_fillers
global_route -start_incremental

set start_cells {}
foreach inst [$block getInsts] { lappend start_cells [$inst getName] }
set stream [open $out_dir/start_cells.txt w]
puts $stream [join $start_cells \n]
close $stream
set start_set [dict create]
foreach name $start_cells { dict set start_set $name 1 }

# =============================================================================
# Boundary and new nets
# =============================================================================
# A key is new:NET (a net of the copied logic), port:NAME (an input port,
# behind its port buffer), reg:NAME:PIN (an output of a release register),
# inv:reg:NAME:PIN (its inverse, from an inverter the release already has
# where there is one) or cell:NAME:PIN (a macro or clock gate output).
proc resolve {key} {
    global block registers new_insts
    set fields [split $key :]
    set kind [lindex $fields 0]
    switch -- $kind {
        inv {
            set source [resolve [join [lrange $fields 1 end] :]]
            foreach load [loads_of $source] {
                set inst [$load getInst]
                if {[regexp {^INV} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    return [[$inst findITerm Y] getNet]
                }
            }
            set name [odb_name [new_name "[base_name [[[driver_of $source] getInst] getName]]_inverse"]]
            set inverter [odb::dbInst_create $block [find_master INVx1_ASAP7_75t_R] $name]
            set net [odb::dbNet_create $block "${name}_n"]
            [$inverter findITerm A] connect $source
            [$inverter findITerm Y] connect $net
            touch $source
            lappend new_insts $inverter
            return $net
        }
        new {
            set name [new_name [join [lrange $fields 1 end] :]]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
        port {
            set port [join [lrange $fields 1 end] :]
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} { error "eco: no port $port" }
            set net [$bterm getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
        reg {
            set name [join [lrange $fields 1 end-1] :]
            set pin  [lindex $fields end]
            if {![dict exists $registers $name]} { error "eco: no register $name in the release" }
            set iterm [[dict get $registers $name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[new_name [base_name [[$iterm getInst] getName]]]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        cell {
            set name [join [lrange $fields 1 end-1] :]
            set inst [$block findInst [odb_name $name]]
            if {$inst eq "NULL"} { error "eco: no cell $name in the release" }
            return [[$inst findITerm [lindex $fields end]] getNet]
        }
    }
    error "eco: key $key"
}

# =============================================================================
# New registers, as scan flops
# =============================================================================
set new_insts {}
set new_registers {}
set new_by_name [dict create]
foreach entry $eco_new_registers {
    lassign $entry name master clock pins
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        error "eco: register $name is a $master, which has no scan twin"
    }
    set inst [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] [odb_name $name]]
    foreach pair $pins {
        lassign $pair pin key
        set net [resolve $key]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
    lappend new_registers [list $inst $clock]
    dict set new_by_name [base_name $name] $inst
}

# =============================================================================
# Copied cones
# =============================================================================
foreach entry $eco_cells {
    lassign $entry name master pins
    set inst [odb::dbInst_create $block [find_master $master] [new_name $name]]
    foreach pair $pins {
        lassign $pair pin key
        set net [resolve $key]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_insts $inst
}

# Changed registers of the release take their new data inputs
set old_nets {}
foreach entry $eco_changed_registers {
    lassign $entry name pins
    if {![dict exists $registers $name]} { error "eco: no register $name in the release" }
    set inst [dict get $registers $name]
    foreach pair $pins {
        lassign $pair pin key
        set iterm [$inst findITerm $pin]
        lappend old_nets [$iterm getNet]
        reconnect $iterm [resolve $key]
    }
}

# =============================================================================
# Queue enables
# =============================================================================
# Each queue's enable is cut at the queue: the loads of the synchronized port
# enable whose cones reach the queue's registers move behind one gate, and
# the BIST start check and the scan path stay on the synchronizer.
proc reached_registers {iterm} {
    set reached {}
    set frontier [list [$iterm getInst]]
    set seen [dict create]
    for {set depth 0} {$depth < 10 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach inst $frontier {
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            if {[is_sequential $inst]} {
                lappend reached [base_name [$inst getName]]
                continue
            }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                foreach load [loads_of [$out getNet]] { lappend next [$load getInst] }
            }
        }
        set frontier $next
    }
    return [lsort -unique $reached]
}

set enable_gates 0
for {set port 0} {$port < 8} {incr port} {
    set sync_name "u_control.u_port_enable_sync.q\[$port\]"
    set throttle_name "u_control.u_throttle.throttle\[$port\]"
    set sync [dict get $registers $sync_name]
    if {![dict exists $new_by_name $throttle_name]} { error "eco: no new register $throttle_name" }
    set throttle_inst [dict get $new_by_name $throttle_name]

    set enable_net [[$sync findITerm QN] getNet]
    set queue_loads {}
    foreach load [loads_of $enable_net] {
        if {[[$load getMTerm] getName] eq "SI"} continue
        set reached [reached_registers $load]
        set inside  [lsearch -all -inline -glob $reached "u_queue$port.*"]
        set outside [lsearch -all -inline -not -glob $reached "u_queue$port.*"]
        if {[llength $inside] > 0 && [llength $outside] == 0} {
            lappend queue_loads $load
        } elseif {[llength $inside] > 0} {
            error "eco: load [[$load getInst] getName] of port $port reaches the queue and [lindex $outside 0]"
        }
    }
    if {[llength $queue_loads] == 0} { error "eco: no load of $sync_name reaches u_queue$port" }

    # The synchronizer drives the inverted enable, the throttle flop QN the
    # inverted throttle bit, so the gate is an OR of the enable's QN and the
    # throttle bit.
    set throttle_net [odb::dbNet_create $block "eco_port_throttle_$port"]
    set gated_net    [odb::dbNet_create $block "eco_queue_enable_n_$port"]
    set inverter [odb::dbInst_create $block [find_master $throttle_inverter] "eco_port_throttle_inv_$port"]
    set gate     [odb::dbInst_create $block [find_master $enable_gate] "eco_queue_enable_$port"]
    [$inverter findITerm A] connect [[$throttle_inst findITerm QN] getNet]
    [$inverter findITerm Y] connect $throttle_net
    [$gate findITerm A] connect $enable_net
    [$gate findITerm B] connect $throttle_net
    [$gate findITerm Y] connect $gated_net
    foreach load $queue_loads { reconnect $load $gated_net }
    touch [[$throttle_inst findITerm QN] getNet]
    lappend new_insts $inverter $gate
    incr enable_gates
    puts "eco: port $port enable moves [llength $queue_loads] loads behind [$gate getName]"
}

# =============================================================================
# Dead gates
# =============================================================================
set removed {}
set destroyed [dict create]
set work $old_nets
while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {[dict exists $destroyed $net]} continue
    if {[llength [loads_of $net]] > 0 || [$net getBTermCount] > 0} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        dict set destroyed $net 1
        dict unset touched_nets $net
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    if {[is_sequential $inst]} continue
    set used 0
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [loads_of [$out getNet]]] > 0} { set used 1 }
    }
    if {$used} continue
    set inputs {}
    foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
            lappend inputs [$input getNet]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    dict set destroyed $net 1
    dict unset touched_nets $net
    odb::dbNet_destroy $net
    foreach input $inputs {
        touch $input
        lappend work $input
    }
}
set stream [open $out_dir/removed_cells.txt w]
puts $stream [join [lsort $removed] \n]
close $stream

# =============================================================================
# Initial places
# =============================================================================
# Each new cell starts at the mean of the cells it connects, the start cells
# fixed, and is legalized into free sites later.
set new_set [dict create]
foreach inst $new_insts { dict set new_set $inst 1 }
set places [dict create]
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $new_insts {
        set sx 0
        set sy 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $new_set $neighbour]} {
                    if {![dict exists $places $neighbour]} continue
                    lassign [dict get $places $neighbour] x y
                } else {
                    lassign [center $neighbour] x y
                }
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr count
            }
        }
        if {$count > 0} { dict set places $inst [list [expr {$sx / $count}] [expr {$sy / $count}]] }
    }
}
foreach inst $new_insts {
    if {![dict exists $places $inst]} { error "eco: [$inst getName] connects to no placed cell" }
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# =============================================================================
# Clock pins on existing leaves
# =============================================================================
# A new flop joins the nearest leaf net of its clock's tree: a net that
# drives flops and nothing but flops, and reaches the clock port through
# buffers alone, so that the flop is neither behind a clock gate nor on a
# branch above the leaves.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set flops_only 1
    foreach load [loads_of $net] {
        if {![regexp {^SDF} [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "CLK"} {
            set flops_only 0
        }
    }
    if {!$flops_only || [llength [loads_of $net]] == 0} continue
    set clock [clock_root $net]
    if {$clock eq ""} continue
    lappend leaves [list $net $clock {*}[center [$driver getInst]]]
}
set clock_sinks [dict create]
foreach entry $new_registers {
    lassign $entry inst clock
    lassign [center $inst] x y
    set best NULL
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_clock lx ly
        if {$leaf_clock ne $clock} continue
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco: no leaf of $clock for [$inst getName]" }
    [$inst findITerm CLK] connect $best
    touch $best
    dict lappend clock_sinks [$best getName] [$inst getName]
    puts [format "eco: %s on %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

# =============================================================================
# Scan
# =============================================================================
source flow/eco_scan.tcl

# =============================================================================
# Legal places and routing
# =============================================================================
global_connect
set kept_cells {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    lappend kept_cells $inst
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst $kept_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

set moved 0
foreach inst $new_insts {
    lassign [dict get $places $inst] x y
    lassign [$inst getLocation] lx ly
    set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
}
puts [format "eco: new cells legalized at most %.1f um from their start" [expr {double($moved) / $dbu}]]

set rerouted 0
dict for {net flag} $touched_nets {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -droute_end_iter $route_iterations -output_drc $out_dir/drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $out_dir/antenna.txt]
puts "antenna violations: $antenna_nets"

set stream [open $out_dir/eco_summary.txt w]
puts $stream "cells added:    [llength $new_insts] ([llength $new_registers] flops, [llength $eco_cells] copied, [expr {2 * $enable_gates}] at the queue enables)"
puts $stream "cells removed:  [llength $removed]"
puts $stream "nets rerouted:  $rerouted"
close $stream
save_stage

# =============================================================================
# Reports on extracted wires
# =============================================================================
read_extracted_parasitics $out_dir
report_stage_timing $out_dir
report_sink_latency $out_dir/sinks.txt clk slow $latency_window
report_sink_latency $out_dir/sinks_fast.txt clk fast $latency_window
report_design_area > $out_dir/area.txt
puts [read [open $out_dir/eco_summary.txt]]
