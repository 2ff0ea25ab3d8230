# -----------------------------------------------------------------------------
# flush.tcl  Flush compare cone in SLVT
# -----------------------------------------------------------------------------
# The flush index arrives late in the cycle and meets a seven-bit compare in
# every entry. The cells from the flush inputs to the next registers go to
# SLVT, about 2,100 cells, which the share left under the cap allows.
set flush_cone 0
foreach cell [get_fanout -from [get_ports $flush_ports] -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    swap_flavour $inst SL
    incr flush_cone
}
puts "Flush cone: $flush_cone cells in SLVT"
check_slvt_share $slvt_cap
