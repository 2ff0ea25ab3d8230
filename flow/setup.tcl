# -----------------------------------------------------------------------------
# setup.tcl  Libraries, design and constraints of every stage
# -----------------------------------------------------------------------------
# A stage script sets stage_corners and then sources this file. The design
# comes from STAGE_IN (a netlist or a database), results go to STAGE_OUT.

set design   phlox_iq
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set stage_in $::env(STAGE_IN)
set out_dir  $::env(STAGE_OUT)

# =============================================================================
# Technology and cells
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef

# =============================================================================
# Corners
# =============================================================================
# Each kit library group has its own release date.
set releases {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
set kit_corner {slow SS fast FF}

define_corners {*}$stage_corners
foreach corner $stage_corners {
    set pvt [dict get $kit_corner $corner]
    foreach vt {RVT LVT SLVT} {
        dict for {group release} $releases {
            set name asap7sc7p5t_${group}_${vt}_${pvt}_nldm_${release}.lib
            if {![file exists $lib_dir/$name]} { append name .gz }
            read_liberty -corner $corner $lib_dir/$name
        }
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_32x46.lib
}

# =============================================================================
# Design
# =============================================================================
if {[file extension $stage_in] eq ".v"} {
    read_verilog $stage_in
    link_design $design
} else {
    read_db $stage_in
}

# STAGE_SDC picks the mode; the functional one unless a stage names shift.
set stage_sdc constraints/func.sdc
if {[info exists ::env(STAGE_SDC)]} { set stage_sdc $::env(STAGE_SDC) }
read_sdc $stage_sdc

# Scan enable stays free in the functional mode of the flow, so that shift
# paths get hold repair; the sign-off modes hold it by case analysis.
if {$stage_sdc eq "constraints/func.sdc"} {
    unset_case_analysis [get_ports scan_en]
}

# =============================================================================
# Parasitics
# =============================================================================
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

# Routed wires reach the timer through a SPEF, read for every corner of the
# stage; the kit has one set of extraction rules.
proc read_extracted_parasitics {dir} {
    global design platform stage_corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $dir/$design.spef
    foreach corner $stage_corners {
        read_spef -corner $corner $dir/$design.spef
    }
}

# =============================================================================
# Cells barred from repair
# =============================================================================
# The weak *xp* cells, and flops without a scan twin.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*
}

# =============================================================================
# Options that a grade's settings may set
# =============================================================================
# Releases 1.0 and 1.1 set none of these, so their stages run as written: every
# setup repair keeps the threshold plan, the tree builder takes the options of
# cts.tcl alone and the plan's cone starts at the loop registers. A grade's
# settings may give the setup repair's options, more options of the tree
# builder, the registers of the threshold plan's cone, and a stage hook,
# sourced here, for the tool's own session settings.
if {![info exists repair_setup_options]} { set repair_setup_options {-skip_vt_swap -skip_crit_vt_swap} }
if {![info exists cts_options]} { set cts_options {} }
if {[info exists stage_hook]} { source $stage_hook }

# =============================================================================
# Results
# =============================================================================
file mkdir $out_dir

proc save_stage {} {
    global design out_dir
    write_db  $out_dir/$design.odb
    write_def $out_dir/$design.def
}
