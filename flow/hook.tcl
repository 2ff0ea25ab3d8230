# -----------------------------------------------------------------------------
# hook.tcl  Scan step between two stages
# -----------------------------------------------------------------------------
# HOOK_STEP is swap (after the floorplan) or stitch (after global placement).
set stage_corners slow
source flow/settings/floorplan.tcl
source flow/setup.tcl

set scan_step   $::env(HOOK_STEP)
set scan_script flow/scan_${scan_step}.tcl
if {![file exists $scan_script]} {
    error "scan step $scan_step: $scan_script is missing"
}
source $scan_script

save_stage
