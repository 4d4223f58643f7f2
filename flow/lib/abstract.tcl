# ==============================================================================
# abstract.tcl : partition LEF and one Liberty view per corner
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/3_place.odb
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
read_sdc constraints/$design.func.sdc
set_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
