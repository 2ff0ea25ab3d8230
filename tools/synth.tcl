# -----------------------------------------------------------------------------
# synth.tcl  Synthesis of phlox_iq by gatesyn
# -----------------------------------------------------------------------------
# Paths and settings come from the environment that tools/tools.mk sets:
# RTL_FILES, TOP, ENTRIES, SDC_FILE, SYNTH_VTS, SYNTH_OUT, SYNTH_REPORTS, THREADS.

set platform $::env(FLOW_HOME)/platforms/asap7
set out      $::env(SYNTH_OUT)
set reports  $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================
# SS corner only; the first library read sets the units (ps, fF), the macro's
# own view (ns, pF) comes last.
foreach vt $::env(SYNTH_VTS) {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# =============================================================================
# Cells
# =============================================================================
# Every flop must have a scan twin for the swap in layout: DFFHQNx* becomes
# SDFHx*. DFFHQx4, the negative-edge and set/reset flops and the latches have
# none. The platform's weak *xp* cells stay barred as in the kit's own flow.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

# =============================================================================
# Design
# =============================================================================
# Registers stay as written, also equal or constant ones, so that the
# sign-off's RTL check can pair them, and every register keeps its polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) -parameter ENTRIES=$::env(ENTRIES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Aim at 85% of the period with the sign-off derate: at the full period the
# netlist met its own estimate with nothing to spare and placement then missed
# by about 100 ps; this aim took the same RTL to -68 ps at placement.
set_layout_estimate -figures {aim 0.85 derate 0.05}

# =============================================================================
# Build
# =============================================================================
synthesize -effort medium

write_netlist $out
report_results                > $reports/results.txt
report_cell_usage -flat       > $reports/cell_usage.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_checks -path_count 20  > $reports/checks.txt

# =============================================================================
# Cell count
# =============================================================================
set macros 0
set flops  0
set gates  0
set logic  0
set slvt   0
set area   0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq "fakeregfile_32x46"} {
        incr macros
        continue
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL $master]} { incr slvt }
    if {[string match DFF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gates
    } else {
        incr logic
    }
}
set cells [expr {$flops + $gates + $logic}]
set summary [open $reports/cell_count.txt w]
puts $summary [format "%-22s %10s" "item" "count"]
puts $summary [format "%-22s %10d" "logic cells" $logic]
puts $summary [format "%-22s %10d" "flops" $flops]
puts $summary [format "%-22s %10d" "clock gates" $gates]
puts $summary [format "%-22s %10d" "standard cells" $cells]
puts $summary [format "%-22s %10d" "SRAM macros" $macros]
puts $summary [format "%-22s %10.1f" "cell area um2" $area]
puts $summary [format "%-22s %10d" "SLVT cells" $slvt]
puts $summary [format "%-22s %10.1f" "SLVT share %" [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary
