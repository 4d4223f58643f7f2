# ==============================================================================
# abstract.tcl : LEF, Liberty, SPEF and SDC views of a level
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
if {![info exists ::env(VIEW_CORNER)] && ![info exists ::env(VIEW_MODE)]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# One corner in each session, because with several corners loaded every view
# gets the slow clock-to-output. A partition's Liberty view lies beside its LEF.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
if {[info exists extra_lefs]} {
    foreach lef $extra_lefs {
        read_liberty [file rootname $lef]_$corner.lib
    }
}
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------
# Each mode is written as the timer read it, with the reference pins of the
# port delays resolved, so the view needs none of the project's Tcl.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$design.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/$design.$mode.sdc
    exit
}

# ------------------------------------------------------------------------------
# Liberty and SPEF
# ------------------------------------------------------------------------------
# The SDC leaves out its drivers here, because write_timing_model would add
# the clock driver's delay to every arc. The kit's extraction rules have one
# corner, so the three SPEF views hold the same extraction.
set ::timing_model 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_parasitics
if {$source eq "final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
