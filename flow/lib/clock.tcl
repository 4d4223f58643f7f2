# ==============================================================================
# clock.tcl : clock tree, then hold and setup repair on the built tree
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]

open_stage 3_place
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Port budgets count from the mean register arrival once the tree exists, so
# the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement
report_stage tree

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Flat timing read hold 4 to 6 ps worse inside a block than alone, so the
# partitions repair hold with that margin.
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -repair_tns 100 -max_passes 4
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts

save_stage 4_cts
save_picture 4_cts
