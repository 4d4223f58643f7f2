# ==============================================================================
# feedthrough_slow_lane.tcl : one slow feedthrough buffer in u_interp1
# ==============================================================================
# Sourced by scripts/flat_timing.tcl through FLAT_FAULT, after the parasitics.
# Fault: the buffer of eastbound lane 13 (tw_data[0]) in u_interp1 is made
# 60 ps slower on both edges, as an undersized or overloaded buffer would be.

set fault_lane [get_pins -quiet {u_interp1/ft_east_in[13]}]
set fault_inputs {}
foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $fault_lane]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "output"} continue
    foreach edge [get_timing_edges -from $pin] {
        if {[string match u_interp1/* [get_full_name [get_property $edge to_pin]]]} {
            lappend fault_inputs [get_property $edge to_pin]
        }
    }
}
if {[llength $fault_inputs] != 1} {
    fail "the fault finds no buffer on eastbound lane 13 in u_interp1"
}

set fault_edge [lindex [get_timing_edges -from [lindex $fault_inputs 0]] 0]
foreach transition {rise fall} {
    set_assigned_delay -cell -$transition -from [get_property $fault_edge from_pin] -to [get_property $fault_edge to_pin] \
        [expr {[get_property $fault_edge delay_max_$transition] + 60.0}]
}
puts "planted fault: [get_full_name $fault_edge] 60 ps slower"
