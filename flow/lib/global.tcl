# ==============================================================================
# global.tcl : timing-driven global placement and scan stitching
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/scan.tcl

open_stage 2_floorplan

global_placement -timing_driven -density $place_density
stitch_scan_chains $scan_chains
estimate_parasitics -placement
report_stage global

save_stage 3_global
