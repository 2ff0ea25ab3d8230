# -----------------------------------------------------------------------------
# netlist_def.tcl  Unplaced DEF of the synthesized netlist
# -----------------------------------------------------------------------------
# NETLIST_IN is the netlist, NETLIST_DEF the DEF written. The logic checks of
# sign-off read a DEF, so this lets them judge crossings and structure before
# there is a layout.

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

read_verilog $::env(NETLIST_IN)
link_design phlox_iq

# A die is needed for a DEF; the cells stay unplaced.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
$block setDieArea [odb::new_Rect 0 0 [expr {200 * $microns}] [expr {200 * $microns}]]

write_def $::env(NETLIST_DEF)
