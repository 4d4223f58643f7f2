# ==============================================================================
# groute.tcl : global route and repair on its parasitics
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/repair.tcl
source $flow_dir/$level/clock.tcl

open_stage 4_cts
clear_pins_of_straps

# ------------------------------------------------------------------------------
# Scan enable and hold
# ------------------------------------------------------------------------------
# The constraints hold scan_en at 0, and repair leaves a net under case
# analysis alone. It is freed for repair, so that it gets its buffer tree and
# hold repair sees the shift paths too. Both run before global routing as
# well, because the tree built on global-route parasitics took over 15
# minutes without ending.
set scan_ports [get_ports -quiet scan_en]
if {[info exists scan_enable_pins]} {
    lappend scan_ports {*}[get_pins $scan_enable_pins]
}
proc repair_with_scan_free {} {
    global scan_ports hold_margin
    if {[llength $scan_ports] > 0} {
        unset_case_analysis $scan_ports
    }
    repair_design
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin
    mend_hold $hold_margin
    set_dont_use [get_lib_cells */HB*]
    if {[llength $scan_ports] > 0} {
        set_case_analysis 0 $scan_ports
    }
}

estimate_parasitics -placement
# A level may read its port budgets' reference again on the stage's
# parasitics (refresh_port_reference in its clock file).
if {[info procs refresh_port_reference] ne ""} {
    refresh_port_reference placement
}
repair_with_scan_free
detailed_placement -max_displacement $repair_displacement
check_placement -verbose

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
space_crossings
# Clock nets start on M4 unless the level names a lower layer.
set clock_bottom [expr {[info exists clock_bottom_layer] ? $clock_bottom_layer : "M4"}]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
if {[info exists layer_adjustments]} {
    dict for {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
# A run that leaves overflow after 15 rounds stops there and says so, and the
# detailed router is left to clear what remains.
global_route -congestion_iterations 15 -allow_congestion -verbose \
    -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
if {[info procs refresh_port_reference] ne ""} {
    refresh_port_reference global_routing
}
report_stage groute

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# A level whose repair on global-route parasitics does not finish keeps the
# repair made before global routing.
if {![info exists groute_repair] || $groute_repair} {
    global_route -start_incremental
    repair_with_scan_free
    # A level may keep the repair from removing buffers here: on tuba_interp
    # with its feedthrough lanes, the incremental global route stopped on
    # GRT-0229 (an edge usage of 65,535) after the repair had removed some.
    set removal {}
    if {[info exists groute_skip_buffer_removal] && $groute_skip_buffer_removal} {
        set removal -skip_buffer_removal
    }
    repair_timing -setup -repair_tns 100 -max_passes 4 -skip_pin_swap {*}$removal
    detailed_placement -max_displacement $repair_displacement
    check_placement -verbose
    space_crossings
    global_route -end_incremental -congestion_report_file $build_dir/congestion_repair.rpt
    estimate_parasitics -global_routing
    if {[info procs refresh_port_reference] ne ""} {
        refresh_port_reference global_routing
    }
}
report_stage 5_groute
report_vt_mix

save_stage 5_groute
