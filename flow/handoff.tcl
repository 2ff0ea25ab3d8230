# -----------------------------------------------------------------------------
# handoff.tcl  Timing model, parasitics, netlist and abstract
# -----------------------------------------------------------------------------
# One corner a session (HANDOFF_CORNER), because with two loaded a model
# takes the slow clock-to-output at the fast corner too. setup.tcl is not
# used: it has no typical corner, and the model would count the driving cells
# of the functional constraints that it reads into every arc of the clock
# port. HANDOFF_SDC is a copy of those constraints without them.
set design   phlox_iq
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(STAGE_OUT)
file mkdir $out_dir

# =============================================================================
# Technology and cells
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# =============================================================================
# One corner
# =============================================================================
set releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
set pvt [dict get {slow SS typical TT fast FF} $corner]

define_corners $corner
foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
        set name asap7sc7p5t_${group}_${vt}_${pvt}_nldm_${release}.lib
        if {![file exists $lib_dir/$name]} { append name .gz }
        read_liberty -corner $corner $lib_dir/$name
    }
}
read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib

read_db $::env(STAGE_IN)

# =============================================================================
# Parasitics and constraints
# =============================================================================
# The kit has one set of extraction rules, so the corners' SPEFs are equal.
set spef $out_dir/$design.$corner.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef -corner $corner $spef

# The port delays refer to the register nearest the mean clock arrival,
# which is measured on the extracted wires.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Loads set after the parasitics are timed wrongly until these are read again.
read_spef -corner $corner $spef

# Clock arrival behind the port budgets
foreach clock {clk pclk} {
    puts [format "mean arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}

# =============================================================================
# Timing model
# =============================================================================
set lib_file $out_dir/$design.$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $lib_file

# The model holds no power, so the cells' leakage at this corner is added to
# it (in pW). The payload SRAM's typical-only model stands in at every corner.
with_output_to_variable power { report_power -corner $corner -digits 6 }
if {![regexp {\nTotal\s+\S+\s+\S+\s+(\S+)} $power -> leakage]} {
    error "handoff: no leakage in the power report"
}
set note "Estimate: the payload SRAM fakeregfile_32x46 has a typical view only,\
used at this corner with its arcs derated by 10%."

set stream [open $lib_file r]
set text [read $stream]
close $stream
if {![regsub {comment : "[^"]*";} $text "comment : \"$note\";" text]} {
    error "handoff: no comment attribute in $lib_file"
}
if {![regsub {(\n(\s*)timing_model_type : extracted;)} $text \
        [format "\\1\n\\2cell_leakage_power : %.1f;" [expr {$leakage * 1e12}]] text]} {
    error "handoff: no cell header in $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream

# =============================================================================
# Netlist and abstract, written once
# =============================================================================
if {$corner eq "slow"} {
    write_verilog $out_dir/$design.v
    source flow/bump_pins.tcl
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
