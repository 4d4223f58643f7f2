# ==============================================================================
# abstract.tcl : partition LEF and one Liberty view per corner
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]

# The views come from the routed database. An early top may start from the
# tree's database, whose clock latency reads about 40 ps short of the routed
# one, so the top is timed again on the final views.
set source $::env(ABSTRACT_SOURCE)
read_db $build_dir/$source.odb
set views $build_dir/views
file mkdir $views

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
if {![info exists ::env(VIEW_CORNER)]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# One corner in each session. The SDC leaves out its drivers here, because
# write_timing_model would add the clock driver's delay to every arc.
set corner $::env(VIEW_CORNER)
foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
set ::timing_model 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_parasitics
if {$source eq "final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
