# -----------------------------------------------------------------------------
# export_netlist.tcl  Verilog netlist of a layout, for equivalence
# -----------------------------------------------------------------------------
# NETLIST_DEF is the layout (a DEF, or a netlist for a check before layout),
# NETLIST_OUT the netlist written. NETLIST_DROP_PORTS lists
# output ports taken off this copy: the scan outputs, which the RTL ties low
# and the equivalence check leaves out on both sides. NETLIST_FREE_NETS names
# nets driven by a latch that are cut loose and become inputs of this copy,
# and NETLIST_ADD_INPUTS names inputs added, unconnected, to the other side.

set platform $::env(FLOW_HOME)/platforms/asap7

# =============================================================================
# Layout
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
if {[file extension $::env(NETLIST_DEF)] eq ".v"} {
    read_verilog $::env(NETLIST_DEF)
    link_design phlox_iq
} else {
    read_def $::env(NETLIST_DEF)
}

set block [ord::get_db_block]

# =============================================================================
# Ports left out
# =============================================================================
set dropped 0
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    foreach pattern $::env(NETLIST_DROP_PORTS) {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                if {[$bterm getIoType] ne "OUTPUT"} {
                    error "export netlist: [$bterm getName] is not an output"
                }
                odb::dbBTerm_destroy $bterm
                incr dropped
            }
        }
    }
    if {$dropped == 0} {
        error "export netlist: no port matches $::env(NETLIST_DROP_PORTS)"
    }
}

# =============================================================================
# Scan lockup latch cut loose
# =============================================================================
# The lockup latch feeds only a scan input, which scan_en=0 never selects.
# Its output becomes a free input of the copy, so that the check covers any
# value the latch could hold, and the same input is added unconnected to the
# synthesized netlist, which has no latch.
set freed 0
if {[info exists ::env(NETLIST_FREE_NETS)]} {
    foreach name $::env(NETLIST_FREE_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "export netlist: no net $name to cut loose"
        }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0} {
            error "export netlist: $name has [llength $drivers] cell drivers and [llength [$net getBTerms]] ports"
        }
        set latch [lindex $drivers 0]
        set master [[$latch getMaster] getName]
        if {![regexp {^D[HL]Lx} $master]} {
            error "export netlist: $name is driven by [$latch getName] ($master), not a latch"
        }
        odb::dbInst_destroy $latch
        [odb::dbBTerm_create $net $name] setIoType INPUT
        incr freed
    }
}

if {[info exists ::env(NETLIST_ADD_INPUTS)]} {
    foreach name $::env(NETLIST_ADD_INPUTS) {
        if {[$block findNet $name] ne "NULL"} {
            error "export netlist: net $name exists already"
        }
        [odb::dbBTerm_create [odb::dbNet_create $block $name] $name] setIoType INPUT
        incr freed
    }
}

# =============================================================================
# Netlist
# =============================================================================
# Taps, fill and decap carry no logic and have no Liberty function.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {^(TAPCELL|FILLER|FILLERxp|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "export netlist: [llength [$block getInsts]] instances, $dropped ports left out, $freed inputs added, physical cells [join $physical { }]"
