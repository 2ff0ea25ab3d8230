# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, payload SRAMs and pins
# -----------------------------------------------------------------------------
set stage_corners slow
source flow/settings/floorplan.tcl
source flow/setup.tcl

# =============================================================================
# Outline and rows
# =============================================================================
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Payload SRAMs
# =============================================================================
# Each strip holds its queue's two macros back to back: the low half faces
# west (R0, pins on its west edge) and the high half is mirrored to face east
# (MY). Each pair is centred on its own strip, so the 16 macros, which draw
# two thirds of the power, are spread evenly along the column. Clusters of
# four draw the same current through a shorter length of the grid, and read
# more static drop.
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set strip_height [expr {$core_height / [llength $strips]}]
set site_width   0.054
set m4_pitch     0.048

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(u_queue\d)\W+u_payload_(lo|hi)\W+u_macro$} [$inst getName] -> queue half]} {
        error "macro [$inst getName] is not a payload SRAM"
    }
    dict set macros $queue $half $inst
}

set first_inst  [dict get $macros u_queue0 lo]
set macro_width [expr {double([[$first_inst getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$first_inst getMaster] getHeight]) / $dbu}]

set sram_x [expr {$core_margin + $core_width - $issue_width - 2 * $macro_width}]
set sram_x [expr {round($sram_x / $site_width) * $site_width}]

foreach queue $strips {
    set index  [lsearch $strips $queue]
    set centre [expr {$core_margin + ($index + 0.5) * $strip_height}]
    # Pins sit on the M4 tracks when the macro's edge is on the track pitch.
    set y [expr {round(($centre - $macro_height / 2) / $m4_pitch) * $m4_pitch}]
    place_macro -macro_name [[dict get $macros $queue lo] getName] \
        -location [list $sram_x $y] -orientation R0 -exact
    place_macro -macro_name [[dict get $macros $queue hi] getName] \
        -location [list [expr {$sram_x + $macro_width}] $y] -orientation MY -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# =============================================================================
# Pins
# =============================================================================
# Pins go by interface: rename on the west edge, register-file read on the
# east, load tags, flush and training on the south under the tag spine, and
# APB and test on the north. The clock and core reset enter at the southwest
# corner.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return $names
}

set west_start  [expr {$core_margin + 6.0}]
set south_start [expr {$core_margin + $spine_x - $south_span / 2}]
set south_end   [expr {$core_margin + $spine_x + $south_span / 2}]

set_io_pin_constraint -region left:$west_start-* \
    -pin_names [port_names {disp_* credit_*}]
set_io_pin_constraint -region right:* \
    -pin_names [port_names {iss_*}]
set_io_pin_constraint -region bottom:$south_start-$south_end \
    -pin_names [port_names {ld_* flush_* train_*}]
set_io_pin_constraint -region top:* \
    -pin_names [port_names {apb_* scan_* pclk presetn}]

# Both sit on vertical tracks, or the router reads them as off the grid.
proc on_track {layer x} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set best  {}
    foreach track [$grid getGridX] {
        if {$best eq "" || abs($track - $x * $dbu) < abs($best - $x * $dbu)} { set best $track }
    }
    return [expr {double($best) / $dbu}]
}

# A pin's location is its centre, so both stand half their length above the
# die's edge, inside it like every other pin.
set corner_pin_size {0.024 0.24}
set corner_pin_y    [expr {[lindex $corner_pin_size 1] / 2}]
place_pin -pin_name clk   -layer $pin_layer_ver -location [list [on_track $pin_layer_ver 2.0] $corner_pin_y] \
    -pin_size $corner_pin_size
place_pin -pin_name rst_n -layer $pin_layer_ver -location [list [on_track $pin_layer_ver 3.0] $corner_pin_y] \
    -pin_size $corner_pin_size

place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance 0.096

# The location, in DBU, whose pin of the given extent along the edge is
# centred on the nearest track of the layer in that direction.
proc pin_track {layer axis location low high} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set centre [expr {$location + ($low + $high) / 2.0}]
    set best {}
    foreach track $tracks {
        if {$best eq "" || abs($track - $centre) < abs($best - $centre)} { set best $track }
    }
    return [expr {$best - ($low + $high) / 2}]
}

# A later grade that must fit release 1.0's slot names release 1.0's
# floorplan DEF as pin_template in its settings. Every pin then takes the
# layer, shape and status that it has there, so that the pins, their order
# and the abstract stay release 1.0's. Release 1.0 and 1.1 set none.
if {[info exists pin_template]} {
    set stream [open $pin_template]
    set text [read $stream]
    close $stream
    if {![regexp {\nPINS ([0-9]+) ;(.*?)\nEND PINS} $text -> listed pins]} {
        error "pin template: no PINS section in $pin_template"
    }
    set tech  [[ord::get_db] getTech]
    # A part with an outline of its own sets pin_template_scale to 1: every
    # pin then keeps its edge, layer and order, and its place along the edge
    # is scaled from the template's die to this one and moved to the nearest
    # track. Without it (release 1.2) every pin stays where the template has
    # it.
    set scale [expr {[info exists pin_template_scale] && $pin_template_scale}]
    if {$scale} {
        if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> tx0 ty0 tx1 ty1]} {
            error "pin template: no DIEAREA in $pin_template"
        }
        set die   [$block getDieArea]
        set scale_x [expr {double([$die xMax] - [$die xMin]) / ($tx1 - $tx0)}]
        set scale_y [expr {double([$die yMax] - [$die yMin]) / ($ty1 - $ty0)}]
        set taken {}
    }
    set moved 0
    foreach {- name layer x1 y1 x2 y2 status x y orient} [regexp -all -inline \
            {\- (\S+) \+ NET [^\n]*\n\s*\+ PORT\n\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $pins] {
        if {$orient ne "N"} { error "pin template: $name is placed $orient, not N" }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pin template: no port $name in the design" }
        set bpins [$bterm getBPins]
        if {[llength $bpins] != 1} { error "pin template: $name has [llength $bpins] pins" }
        set bpin [lindex $bpins 0]
        if {$scale} {
            set dbl [$tech findLayer $layer]
            set cx [expr {$x + ($x1 + $x2) / 2}]
            set cy [expr {$y + ($y1 + $y2) / 2}]
            # The edge is the nearest side of the template's die.
            set sides [list west [expr {$cx - $tx0}] east [expr {$tx1 - $cx}] \
                            south [expr {$cy - $ty0}] north [expr {$ty1 - $cy}]]
            set edge west
            foreach {side distance} $sides {
                if {$distance < [dict get $sides $edge]} { set edge $side }
            }
            switch $edge {
                west  { set nx $x; set ny [pin_track $dbl y [expr {$y * $scale_y}] $y1 $y2] }
                east  { set nx [expr {[$die xMax] - ($tx1 - $x)}]; set ny [pin_track $dbl y [expr {$y * $scale_y}] $y1 $y2] }
                south { set ny $y; set nx [pin_track $dbl x [expr {$x * $scale_x}] $x1 $x2] }
                north { set ny [expr {[$die yMax] - ($ty1 - $y)}]; set nx [pin_track $dbl x [expr {$x * $scale_x}] $x1 $x2] }
            }
            set key "$layer $nx $ny"
            if {[dict exists $taken $key]} {
                error "pin template: $name and [dict get $taken $key] scale to one place on $layer"
            }
            dict set taken $key $name
            set x $nx
            set y $ny
        }
        foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
            [expr {$x + $x2}] [expr {$y + $y2}]
        # DEF's FIXED is the database's FIRM.
        $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
        incr moved
    }
    set ports [llength [$block getBTerms]]
    if {$moved != $listed || $moved != $ports} {
        error "pin template: $moved pins read of $listed listed, against $ports ports"
    }
    puts "pin template: $moved pins as in $pin_template[expr {$scale ? [format {, scaled %.4f by %.4f} $scale_x $scale_y] : {}}]"
}

# =============================================================================
# Reports
# =============================================================================
set report_dir $out_dir
report_design_area > $report_dir/area.txt
save_stage
