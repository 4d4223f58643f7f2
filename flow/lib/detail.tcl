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
# one site, in each threshold flavour, because the legalizer keeps each
# flavour's implant apart.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc $build_dir/route_drc.rpt -verbose 1
save_stage 5_route

set markers 0
if {[file exists $build_dir/route_drc.rpt]} {
    set handle [open $build_dir/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "route: $markers router markers"
