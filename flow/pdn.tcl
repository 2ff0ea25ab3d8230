# -----------------------------------------------------------------------------
# pdn.tcl  Taps and the first power grid
# -----------------------------------------------------------------------------
set stage_corners slow
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl
source flow/setup.tcl

# =============================================================================
# Taps
# =============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# =============================================================================
# Supplies
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# A strap offset that centres the gap between two pairs on the tag spine, so
# the spine keeps its vertical tracks on M5 and M7.
proc spine_offset {strap} {
    global spine_x
    set pair [expr {2 * [dict get $strap width] + [dict get $strap spacing]}]
    set gap_centre [expr {$pair + ([dict get $strap pitch] - $pair) / 2}]
    set offset [expr {fmod($spine_x - $gap_centre, [dict get $strap pitch])}]
    if {$offset < 0} { set offset [expr {$offset + [dict get $strap pitch]}] }
    return $offset
}

proc add_straps {grid layer strap {offset ""}} {
    if {$offset eq ""} { set offset [dict get $strap offset] }
    set count {}
    if {[dict exists $strap count]} { set count [list -number_of_straps [dict get $strap count]] }
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset $offset {*}$count
}

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

add_straps core M5 $m5_strap [spine_offset $m5_strap]

# A second M5 pair halfway between each two core pairs, so that no cell
# draws its current along more than a quarter pitch of rail. The pair that
# would fall in the spine band is left out.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set step    [dict get $m5_strap pitch]
set pair    [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]
set first   [expr {[spine_offset $m5_strap] + $step / 2}]
set skipped [expr {int(round(($spine_x - $pair / 2 - $first) / $step))}]
set west    $m5_strap
dict set west count $skipped
add_straps core M5 $west $first
set east    $m5_strap
dict set east count [expr {int(floor(($core_x1 - $core_x0 - $first - $pair) / $step)) - $skipped}]
add_straps core M5 $east [expr {$first + ($skipped + 1) * $step}]
add_straps core M6 $m6_strap
add_straps core M7 $m7_strap [spine_offset $m7_strap]

# Column straps, placed from the SRAM macros found in the block
set sram_west $core_x1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set sram_west [expr {min($sram_west, [[$inst getBBox] xMin] / double($dbu))}]
    }
}
set phase  [spine_offset $m7_strap]
set step   [dict get $column_m7 pitch]
set pair   [expr {2 * [dict get $column_m7 width] + [dict get $column_m7 spacing]}]
set start  [expr {$phase + ceil(($sram_west - $core_x0 - $phase) / $step) * $step}]
dict set column_m7 offset $start
dict set column_m7 count [expr {int(floor(($core_x1 - $core_x0 - $start - $pair) / $step)) + 1}]
add_straps core M7 $column_m7
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut

# =============================================================================
# Payload SRAMs
# =============================================================================
# Their supply pins are eleven M4 bars of each rail across the macro. Each
# macro has its own straps on M5, M6 and M7, which reach the M8 mesh straight
# above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_straps sram M5 $sram_m5
add_straps sram M6 $sram_m6
add_straps sram M7 $sram_m7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch $m7_m8_cut

pdngen

# =============================================================================
# Reports
# =============================================================================
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
