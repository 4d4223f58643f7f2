# ==============================================================================
# floorplan.tcl : strip die, partition row, pins and power grid
# ==============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/lib/scan.tcl

read_lefs
read_corners
read_verilog $build_dir/synth.v
link_design $design
read_sdc constraints/$design.func.sdc
set_parasitics

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------
set core_top [expr {$core_height - $row_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 $row_height $core_width $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set core_top [expr {[[[ord::get_db_block] getCoreArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

swap_scan_flops

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# From the west: the generator over a 12 um channel that carries the west
# streams, clock, reset and scan east, then the 24 um top logic region, then
# the interpolators at a 254 um pitch with 10 um channels for the stations.
proc on_site {value} {
    return [expr {$::site_width * round($value / $::site_width)}]
}

set gen_x       [on_site 2.0]
set gen_y       [expr {$row_height * 45}]
set region_x    [expr {$gen_x + 139.0}]
set interp_x    [expr {$region_x + 24.0 + 10.0}]
set interp_y    [expr {$row_height * 23}]
set interp_pitch 254.0

place_macro -macro_name u_gen -location [list $gen_x $gen_y] -orientation R0 -exact
for {set index 0} {$index < 4} {incr index} {
    set x [on_site [expr {$interp_x + $index * $interp_pitch}]]
    place_macro -macro_name u_interp$index -location [list $x $interp_y] -orientation R0 -exact
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# West pins sit beside the channel under the generator. Each coefficient
# stream leaves the north edge above its interpolator.
set sides [ports_by_side]
set_io_pin_constraint -region "left:[expr {$row_height}]-[expr {$gen_y - 1.0}]" -pin_names [dict get $sides left]
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$interp_x + $index * $interp_pitch}]
    set names [lsearch -all -inline -glob [dict get $sides top] coef${index}_*]
    set_io_pin_constraint -region "top:[expr {$x + 20}]-[expr {$x + 224}]" -pin_names $names
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

global_placement -skip_io -density $place_density
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Top cells: rails on M1 and M2 and upright M5 straps. M8 and M9 straps run
# over the whole strip and land on the interpolators' M5 pins and the
# generator's M6 pins through via stacks.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 32.0 -offset 8.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name interpolators -voltage_domains CORE -macro -cells tuba_interp \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid interpolators -layers {M5 M8}

define_pdn_grid -name generator -voltage_domains CORE -macro -cells tuba_gen \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid generator -layers {M6 M8}
pdngen

save_stage 2_floorplan
