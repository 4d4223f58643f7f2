# ==============================================================================
# clock.tcl : clock tree, then hold and setup repair on the built tree
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/clock_sinks.tcl
source $flow_dir/$level/clock.tcl

open_stage 3_place
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops beside them and costs hold buffers on every SRAM input.
# Their clock pins are taken off before the tree and hung on the register tree
# after.
set sram_pins [detach_macro_clocks]

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# A level with a clock trunk of its own builds it and its local trees in its
# clock file.
if {[info procs build_clock_trunk] ne ""} {
    build_clock_trunk
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -sink_clustering_size $cluster_size -dont_use_dummy_load \
        -sink_clustering_max_diameter $cluster_diameter
}
# A level may mend the built tree (mend_clock_tree in its clock file).
if {[info procs mend_clock_tree] ne ""} {
    mend_clock_tree
}
set_propagated_clock [all_clocks]
attach_macro_clocks $sram_pins

# Port budgets count from the mean register arrival once the tree exists, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info procs refresh_port_reference] ne ""} {
    refresh_port_reference placement
}
report_stage tree
report_clock_latency_spread

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Flat timing reads hold 4 to 6 ps worse inside a block than alone, so the
# partitions repair hold with that margin.
# The delay cells serve hold repair only, which then needs half the cells.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells */HB*]
repair_timing -setup -repair_tns 100 -max_passes 4 -skip_pin_swap
detailed_placement -max_displacement $repair_displacement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
report_vt_mix

save_stage 4_cts
save_picture 4_cts
