# ==============================================================================
# route.tcl : global route and repair on its parasitics
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/$level/clock.tcl

open_stage 4_cts

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
# A run that leaves overflow after 15 rounds stops there and says so, and the
# detailed router is left to clear what remains.
global_route -congestion_iterations 15 -allow_congestion -verbose \
    -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage groute

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# A level whose repair on global-route parasitics does not finish keeps the
# tree stage's repair and leaves the rest to the ECO on the routed database.
if {![info exists groute_repair] || $groute_repair} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -repair_tns 100 -max_passes 4 -skip_pin_swap
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use [get_lib_cells */HB*]
    detailed_placement -max_displacement $repair_displacement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
}
estimate_parasitics -global_routing
report_stage 5_groute
report_vt_mix

save_stage 5_groute
