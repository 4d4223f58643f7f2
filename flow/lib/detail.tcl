# ==============================================================================
# detail.tcl : fill and detailed route
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/fill.tcl

open_stage 5_groute
# Clock nets start on M4 unless the level names a lower layer.
set clock_bottom [expr {[info exists clock_bottom_layer] ? $clock_bottom_layer : "M4"}]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom-$top_routing_layer
place_fill

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The passes stop at 16. The generator settled at 3 markers by the sixth pass
# and kept them through 46; the interpolator reached 38 by the sixteenth and
# wandered between 43 and 58 for the next 23, an hour and a half at four
# threads. What is left after 16 passes stands in the route report.
detailed_route \
    -droute_end_iter 16 \
    -output_drc $build_dir/route_drc.rpt -verbose 1
save_stage 5_route
count_markers $build_dir/route_drc.rpt route
