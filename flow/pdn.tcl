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

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap width] \
    -spacing [dict get $m5_strap spacing] -pitch [dict get $m5_strap pitch] \
    -offset [spine_offset $m5_strap]
add_pdn_stripe -grid core -layer M6 -width [dict get $m6_strap width] \
    -spacing [dict get $m6_strap spacing] -pitch [dict get $m6_strap pitch] \
    -offset [dict get $m6_strap offset]
add_pdn_stripe -grid core -layer M7 -width [dict get $m7_strap width] \
    -spacing [dict get $m7_strap spacing] -pitch [dict get $m7_strap pitch] \
    -offset [spine_offset $m7_strap]

# VDD and VSS straps alternate at half the pitch.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut

# =============================================================================
# Payload SRAMs
# =============================================================================
# Their supply pins are M4 bars across the macro. With the core's straps
# alone a macro had one M5 strap of each rail, and no M6 strap over the
# 33.6 um stack of two abutted macros, so its current ran up to 17 um along a
# 0.12 um M5 strap (42 mV of drop). Each macro now has its own straps on M5,
# M6 and M7, which reach the M8 mesh straight above it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer M5 -width [dict get $sram_m5 width] \
    -spacing [dict get $sram_m5 spacing] -pitch [dict get $sram_m5 pitch] \
    -offset [dict get $sram_m5 offset]
add_pdn_stripe -grid sram -layer M6 -width [dict get $sram_m6 width] \
    -spacing [dict get $sram_m6 spacing] -pitch [dict get $sram_m6 pitch] \
    -offset [dict get $sram_m6 offset]
add_pdn_stripe -grid sram -layer M7 -width [dict get $sram_m7 width] \
    -spacing [dict get $sram_m7 spacing] -pitch [dict get $sram_m7 pitch] \
    -offset [dict get $sram_m7 offset]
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
