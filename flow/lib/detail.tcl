# ==============================================================================
# detail.tcl : fill and detailed route
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]

open_stage 5_groute
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Every row is filled, as the layout checks want, ahead of the router so that
# it sees the fillers' pins and rails. Decaps go first, then fillers down to
# one site.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -output_drc $build_dir/route_drc.rpt -verbose 1
puts "route: [llength [split [string trim [exec cat $build_dir/route_drc.rpt]] \n]] report lines"

save_stage 5_route
