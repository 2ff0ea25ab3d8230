# -----------------------------------------------------------------------------
# ir_grid.tcl  Static drop of one rail for grid studies
# -----------------------------------------------------------------------------
# Solves one rail of a routed database with the instance powers of a sign-off
# power table and the bump feed points of a sources file. The grid budget,
# the bump origin comparison and the drop at the specification's SRAM power
# in the specification's power grid section come from runs of this script.
#
# Environment:
#   IR_LEFS      technology, cell and macro LEFs
#   IR_DEF       routed DEF
#   IR_POWER     instance power table (instance, cell, ..., total_w)
#   IR_SOURCES   feed points, as written by scripts/bump_sources.tcl
#   IR_NET       VDD or VSS
#   IR_OUT       folder for NET.voltage.csv and NET.result.txt
#   IR_IDEAL     layers whose resistance is set to nothing (may be empty)
#   IR_MACRO_MW  power of each SRAM in mW in place of the table's (may be empty)

foreach name {IR_LEFS IR_DEF IR_POWER IR_SOURCES IR_NET IR_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "IR_ERROR: $name is not set"
        exit 1
    }
}
set net_name  $::env(IR_NET)
set out_dir   $::env(IR_OUT)
set ideal     [expr {[info exists ::env(IR_IDEAL)] ? $::env(IR_IDEAL) : ""}]
set macro_mw  [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : ""}]
set supply    0.7
file mkdir $out_dir

proc fail {message} {
    puts "IR_ERROR: $message"
    exit 1
}

foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $net_name]
if {$net eq "NULL" || $net eq ""} { fail "no net $net_name in $::env(IR_DEF)" }

# =============================================================================
# Layer resistances
# =============================================================================
# The kit's sheet resistance of each metal and resistance of each cut, in
# ohms. The kit's LEF leaves M8 and M9 without one; the sign-off takes 0.401
# for both, as listed here.
set layer_ohms {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487
    V4 11.8   M5 0.463 V5 11.8   M6 0.38  V6 8.2   M7 0.401  V7 8.2
    M8 0.401  V8 6.3   M9 0.401  V9 6.3   Pad 0.401
}
dict for {layer ohms} $layer_ohms {
    [$tech findLayer $layer] setResistance $ohms
}
foreach layer $ideal {
    set found [$tech findLayer $layer]
    if {$found eq "NULL" || $found eq ""} { fail "no layer $layer to make ideal" }
    $found setResistance 1e-5
}

foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"}  { set_pdnsim_net_voltage -net [$other getName] -voltage $supply }
    if {[$other getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
}

# =============================================================================
# Instance powers
# =============================================================================
# An instance missing from the table takes the mean of its cell in the table,
# or the mean of all standard cells for a cell the table lacks. Fill, tap and
# end cells draw nothing.
set stream [open $::env(IR_POWER) r]
gets $stream header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    fail "$::env(IR_POWER) is not an instance power table"
}
set table {}
set cell_sum {}
set cell_count {}
while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] < 3} { fail "unreadable line in $::env(IR_POWER): $line" }
    set name  [lindex $fields 0]
    set cell  [lindex $fields 1]
    set watts [lindex $fields end]
    if {![string is double -strict $watts]} { fail "unreadable power in $::env(IR_POWER): $line" }
    dict set table $name $watts
    dict incr cell_count $cell
    if {[dict exists $cell_sum $cell]} {
        dict set cell_sum $cell [expr {[dict get $cell_sum $cell] + $watts}]
    } else {
        dict set cell_sum $cell $watts
    }
}
close $stream

set std_sum   0.0
set std_count 0
dict for {cell watts} $cell_sum {
    if {[string match fakeregfile* $cell]} continue
    set std_sum   [expr {$std_sum + $watts}]
    incr std_count [dict get $cell_count $cell]
}
set cell_mean [expr {$std_sum / max($std_count, 1)}]

set total     0.0
set macros    0.0
set matched   0
set estimated 0
set unknown   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    set name   [string map {\\ {}} [$inst getName]]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        continue
    } elseif {[$master isBlock] && $macro_mw ne ""} {
        set watts [expr {$macro_mw * 1e-3}]
        incr matched
    } elseif {[dict exists $table $name]} {
        set watts [dict get $table $name]
        incr matched
    } elseif {[dict exists $cell_sum $cell]} {
        set watts [expr {[dict get $cell_sum $cell] / [dict get $cell_count $cell]}]
        incr estimated
    } elseif {![$master isBlock]} {
        lappend unknown $name
        set watts $cell_mean
        incr estimated
    } else {
        fail "macro $name has no power in the table"
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
    if {[$master isBlock]} { set macros [expr {$macros + $watts}] }
}
if {[llength $unknown] > 0} {
    puts "IR_NOTE: [llength $unknown] cells of masters not in the table take the mean cell power, such as [lrange $unknown 0 2]"
}
if {$estimated > 0.2 * ($matched + $estimated)} {
    fail "$estimated of [expr {$matched + $estimated}] instances are not in the power table"
}
puts [format "IR_POWER: %.2f mW, macros %.2f mW, %d instances by name, %d by cell" \
    [expr {$total * 1e3}] [expr {$macros * 1e3}] $matched $estimated]

# =============================================================================
# Feed points
# =============================================================================
# Each point becomes a square of the strap's width on the strap under it.
# The net's own pins become plain wires first, so that only the feed points
# are sources.
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        set wire [odb::dbSWire_create $net ROUTED]
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}

set straps {}
foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $straps] == 0} { fail "$net_name has no M9 straps" }

set points {}
set stream [open $::env(IR_SOURCES) r]
set section ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(VDD|VSS)\s*=\s*\[} $line -> section]} continue
    if {[regexp {^\s*\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line -> layer x y]} {
        if {$layer ne "M9"} { fail "feed point on $layer, not M9: $line" }
        if {$section eq $net_name} { lappend points [list $x $y] }
    }
}
close $stream
if {[llength $points] == 0} { fail "$::env(IR_SOURCES) has no $net_name feed points" }

set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net bump] }
set pin [odb::dbBPin_create $port]
set m9  [$tech findLayer M9]
foreach point $points {
    lassign $point x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set under {}
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} { set under $strap; break }
    }
    if {$under eq ""} { fail "feed point ($x, $y) is on no $net_name M9 strap" }
    lassign $under x0 y0 x1 y1
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    odb::dbBox_create $pin $m9 [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
}
$pin setPlacementStatus FIRM

# =============================================================================
# Solve
# =============================================================================
set voltage_file [file join $out_dir $net_name.voltage.csv]
analyze_power_grid -net $net_name -voltage_file $voltage_file

set stream [open $voltage_file r]
gets $stream header
set worst -1.0
set where {}
set rows 0
while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} { fail "unreadable line in $voltage_file: $line" }
    incr rows
    set drop [expr {$net_name eq "VSS" ? $volts : $supply - $volts}]
    if {$drop > $worst} {
        set worst $drop
        set where [list $inst $x $y]
    }
}
close $stream
if {$rows == 0} { fail "$voltage_file holds no points" }

set result [format "%s %.2f mV %.3f%% at %s (%s, %s) power %.2f mW, macros %.2f mW, ideal {%s}" \
    $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] {*}$where \
    [expr {$total * 1e3}] [expr {$macros * 1e3}] $ideal]
set stream [open [file join $out_dir $net_name.result.txt] w]
puts $stream $result
close $stream
puts "IR_RESULT: $result"
