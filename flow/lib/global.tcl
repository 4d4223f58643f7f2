# ==============================================================================
# global.tcl : timing-driven global placement and scan stitching
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/scan.tcl

open_stage 2_floorplan

global_placement -timing_driven -density $place_density

# Regions only steer the global placer. Repair buffers join no group, and the
# legalizer treats a region as a fence, so they are dropped here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
set headed {}
if {[info exists scan_heads]} {
    set headed [stitch_scan_heads $scan_heads]
}
stitch_scan_chains $scan_chains $headed
estimate_parasitics -placement
report_stage global

save_stage 3_global
