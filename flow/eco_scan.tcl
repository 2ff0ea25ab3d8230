# -----------------------------------------------------------------------------
# eco_scan.tcl  New flops into the release's scan chains
# -----------------------------------------------------------------------------
# Sourced by eco_patch.tcl once the new flops are placed and clocked. The pclk
# flops lead the chain that holds the lockup latch, that chain hands its
# tail to others, and the clk flops go to the shortest chains, so the chains
# stay within one flop of each other.
set chain_count   16
set head_clock    pclk
set first_stage   {(^|\.)(release_)?meta(\\\[|\$|$)}

# =============================================================================
# Release chains
# =============================================================================
set stream [open $::env(ECO_CHAINS_IN)]
array set chain_elements {}
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] ne "element"} continue
    lassign $line - chain position name cell clock inversion
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco scan: chain $chain element $name is not in the database" }
    lappend chain_elements($chain) [list $inst $clock $inversion]
}
close $stream

proc flop_count {elements} {
    set count 0
    foreach element $elements {
        if {[lindex $element 2]} { incr count }
    }
    return $count
}

set head_chain -1
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lsearch -index 1 $chain_elements($chain) $head_clock] >= 0} { set head_chain $chain }
}
if {$head_chain < 0} { error "eco scan: no chain holds $head_clock flops" }

# Scan enable from the nearest release flop
set enable_sources {}
foreach inst $start_cells {
    set inst [$block findInst $inst]
    if {$inst ne "NULL" && [regexp {^SDF} [[$inst getMaster] getName]]} {
        lappend enable_sources [list [[$inst findITerm SE] getNet] {*}[center $inst]]
    }
}
foreach entry $new_registers {
    set inst [lindex $entry 0]
    lassign [center $inst] x y
    set best NULL
    set best_distance 0
    foreach source $enable_sources {
        lassign $source net sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    [$inst findITerm SE] connect $best
    touch $best
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        [$inst findITerm QN] connect [odb::dbNet_create $block "[new_name [base_name [$inst getName]]]_qn"]
    }
}

# =============================================================================
# Units to place
# =============================================================================
# A synchronizer's first stage travels with its second, so that no chain ends
# on it.
set head_flops {}
set core_flops {}
foreach entry $new_registers {
    lassign $entry inst clock
    if {$clock eq $head_clock} {
        lappend head_flops $inst
    } else {
        lappend core_flops $inst
    }
}
set units {}
set paired [dict create]
foreach inst $core_flops {
    set name [$inst getName]
    if {![regexp $first_stage $name]} continue
    regsub {\.meta(\[[0-9]+\])?$} [base_name $name] {.q\1} second
    set partner NULL
    foreach other $core_flops {
        if {[base_name [$other getName]] eq $second} { set partner $other }
    }
    if {$partner eq "NULL"} { error "eco scan: no second stage for $name" }
    lappend units [list $inst $partner]
    dict set paired $inst 1
    dict set paired $partner 1
}
foreach inst $core_flops {
    if {![dict exists $paired $inst]} { lappend units [list $inst] }
}

set total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    incr total [flop_count $chain_elements($chain)]
}
incr total [llength $new_registers]
set longest [expr {($total + $chain_count - 1) / $chain_count}]

# The head chain hands its last flops, as one unit, to the others
set head_length [expr {[flop_count $chain_elements($head_chain)] + [llength $head_flops]}]
set handed [expr {max(0, $head_length - $longest)}]
set handed_unit {}
if {$handed > 0} {
    set elements $chain_elements($head_chain)
    set handed_unit {}
    foreach element [lrange $elements end-[expr {$handed - 1}] end] {
        if {[lindex $element 1] eq $head_clock || ![lindex $element 2]} {
            error "eco scan: the tail of chain $head_chain is not clk flops"
        }
        lappend handed_unit [lindex $element 0]
    }
    set kept [lrange $elements 0 end-$handed]
    if {[regexp $first_stage [[lindex $kept end 0] getName]]} {
        error "eco scan: chain $head_chain would end on a first stage"
    }
    set units [linsert $units 0 $handed_unit]
}

# =============================================================================
# Chain ends
# =============================================================================
# The pin or port that takes a chain's last output, found from scan_out back
# through its port buffers.
proc chain_output {chain} {
    global block
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set consumer $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "eco scan: scan_out\[$chain\] is undriven" }
        set inst [$driver getInst]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && [llength [$net getITerms]] + [$net getBTermCount] == 2} {
            set consumer [$inst findITerm A]
            set net [$consumer getNet]
            continue
        }
        return [list $consumer $inst]
    }
}

proc move_output {chain net} {
    lassign [chain_output $chain] consumer driver
    touch [$consumer getNet]
    $consumer disconnect
    $consumer connect $net
    touch $net
}

proc chain_input {chain} {
    global block
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [loads_of $net]
    while {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        set loads [loads_of $net]
    }
    return $net
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A flop that feeds a new scan link has slack at its output in the release
# and does not drive a port through buffers, since the link's wire slows it.
proc drives_port {net depth} {
    if {[$net getBTermCount] > 0} { return 1 }
    if {$depth == 0} { return 0 }
    foreach load [loads_of $net] {
        set inst [$load getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [drives_port [[$inst findITerm Y] getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

proc feeds_links {inst} {
    global tight_flops
    if {[regexp {^DLL} [[$inst getMaster] getName]]} { return 0 }
    if {[dict exists $tight_flops [$inst getName]]} { return 0 }
    return [expr {![drives_port [[$inst findITerm QN] getNet] 4]}]
}

# Tail of the head chain leaves
if {$handed > 0} {
    set chain_elements($head_chain) $kept
    set tail [lindex $kept end 0]
    if {![feeds_links $tail]} { error "eco scan: chain $head_chain would end on [$tail getName], whose output is tight" }
    lassign [chain_output $head_chain] consumer driver
    move_output $head_chain [[$tail findITerm QN] getNet]
    puts [format "eco scan: chain %d now ends on %s, %.1f um from its output" $head_chain [base_name [$tail getName]] \
        [expr {double([distance [center $tail] [center [$consumer getInst]]]) / $dbu}]]
}

# Each unit goes between two neighbouring flops of a chain that has room, at
# the link that grows least, so that no flop drives a long new scan wire.
# Every chain must end within one flop of the longest.
set remaining 0
foreach unit $units { incr remaining [llength $unit] }
set moves {}
foreach unit $units {
    set size [llength $unit]
    set first [center [lindex $unit 0]]
    set last  [center [lindex $unit end]]
    set best {}
    set best_cost 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {$chain == $head_chain} continue
        set length [flop_count $chain_elements($chain)]
        if {$length + $size > $longest} continue
        set deficit 0
        for {set other 0} {$other < $chain_count} {incr other} {
            if {$other == $head_chain} continue
            set other_length [flop_count $chain_elements($other)]
            if {$other == $chain} { incr other_length $size }
            incr deficit [expr {max(0, $longest - 1 - $other_length)}]
        }
        if {$deficit > $remaining - $size} continue
        set elements $chain_elements($chain)
        for {set index 0} {$index < [llength $elements] - 1} {incr index} {
            set from [lindex $elements $index 0]
            if {![feeds_links $from]} continue
            set to [lindex $elements [expr {$index + 1}] 0]
            set from_place [center $from]
            set to_place [center $to]
            set cost [expr {[distance $from_place $first] + [distance $last $to_place] - [distance $from_place $to_place]}]
            if {$best eq {} || $cost < $best_cost} {
                set best [list $chain $index]
                set best_cost $cost
            }
        }
    }
    if {$best eq {}} { error "eco scan: no chain has room for [base_name [[lindex $unit 0] getName]]" }
    lassign $best chain index
    set elements $chain_elements($chain)
    set from [lindex $elements $index 0]
    set to [lindex $elements [expr {$index + 1}] 0]
    set previous [[$from findITerm QN] getNet]
    set inserted {}
    foreach inst $unit {
        reconnect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        lappend inserted [list $inst clk 1]
    }
    reconnect [$to findITerm SI] $previous
    set chain_elements($chain) [linsert $elements [expr {$index + 1}] {*}$inserted]
    incr remaining -$size
    lappend moves [format "%d to chain %d after %s, link +%.1f um (%s)" $size $chain [base_name [$from getName]] \
        [expr {double($best_cost) / $dbu}] [base_name [[lindex $unit 0] getName]]]
}

# The pclk flops lead the head chain, ahead of the release's pclk flops
if {[llength $head_flops] > 0} {
    set previous [chain_input $head_chain]
    set lead {}
    foreach inst $head_flops {
        reconnect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
        lappend lead [list $inst $head_clock 1]
    }
    reconnect [[lindex $chain_elements($head_chain) 0 0] findITerm SI] $previous
    set chain_elements($head_chain) [concat $lead $chain_elements($head_chain)]
}

# =============================================================================
# Chain file
# =============================================================================
set stream [open $out_dir/scan_chains.txt w]
puts $stream "# chain <index> <scan input> <scan output> <flops> <latches> <parity>"
puts $stream "# element <chain> <position> <instance> <cell> <clock> <inversion>"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set parity 0
    set latches 0
    foreach element $chain_elements($chain) {
        set parity [expr {$parity ^ [lindex $element 2]}]
        if {![lindex $element 2]} { incr latches }
    }
    set flops [flop_count $chain_elements($chain)]
    lappend lengths $flops
    puts $stream "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops $latches $parity"
    set position 0
    foreach element $chain_elements($chain) {
        lassign $element inst clock inversion
        puts $stream "element $chain $position [$inst getName] [[$inst getMaster] getName] $clock $inversion"
        incr position
    }
}
close $stream
puts "eco scan: [llength $head_flops] $head_clock flops lead chain $head_chain, which hands $handed flops on"
foreach move $moves { puts "eco scan: $move" }
puts "eco scan: 16 chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
