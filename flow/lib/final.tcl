# ==============================================================================
# final.tcl : final database, netlist, DEF and extracted timing
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/clock_sinks.tcl
source $flow_dir/$level/clock.tcl

open_stage 5_eco

# ------------------------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------------------------
# Blockages on cut layers only steer the router (tuba_interp's V4 along the
# banks' pin edges), and its checker holds a via to them by the cut spacing
# table: route-22 kept one V4 6 nm from such a blockage through every marker
# pass. They are dropped here, so that sign-off holds the vias to the
# macros' own obstructions.
set block [ord::get_db_block]
set steering 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getType] eq "CUT"} {
        odb::dbObstruction_destroy $obstruction
        incr steering
    }
}
puts "final: $steering cut-layer blockages dropped"

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
save_picture final
write_def $build_dir/final.def
# The netlist writer prints a net named like a port bit without escaping it,
# so such a net that is not the port's would join the port in the netlist.
set clashes {}
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes] > 0} {
    error "final: [llength $clashes] nets are named like ports that they do not join: [lrange $clashes 0 9]"
}
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $build_dir/final.v
write_sdc $build_dir/final.sdc

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The kit's rules have one corner, which serves both timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
# A level may read its port budgets' reference again on the extraction
# (refresh_port_reference in its clock file).
if {[info procs refresh_port_reference] ne ""} {
    refresh_port_reference $build_dir/final.spef
}
report_stage final
report_vt_mix
report_clock_latency_spread
