# ==============================================================================
# floorplan.tcl : generator die, store row, pins and power grid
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
# The core keeps one row off the south and north edges, so that the outer
# rails and their vias lie inside the die.
set core_top [expr {$core_height - $row_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 $row_height $core_width $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set core_top [expr {[[[ord::get_db_block] getCoreArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]

swap_scan_flops

# ------------------------------------------------------------------------------
# Store row
# ------------------------------------------------------------------------------
# The stores line the north edge from the west, where the die ends the strip.
# The transpose banks form two facing pairs. The power-law table and the
# crossfade store face east, the crossfade store towards the output ports.
# The IFFT, noise source and shaper fill the band south of the row.
set stores {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    switch -glob -- $name {
        *u_transpose*g_bank*  { regexp {g_bank\\?\[(\d+)} $name -> index; dict set stores transpose$index $name }
        *u_crossfade*u_macro  { dict set stores crossfade $name }
        *u_table*u_macro      { dict set stores table $name }
    }
}
if {[dict size $stores] != 6} {
    error "floorplan: found stores [dict keys $stores], expected six"
}

set bank_width  16.72
set bank_height 84.0
set table_width 8.36
set table_height 42.0
set channel     8.0

# The stores' pins lie on the M4 track grid only if their origins lie on it,
# or the router finds no access to them.
proc on_m4_track {y} {
    return [expr {0.048 * floor($y / 0.048 + 1e-9)}]
}
set bank_y [on_m4_track [expr {$core_top - $bank_height}]]

set x 0.0
foreach {west east} {transpose0 transpose1 transpose2 transpose3} {
    place_macro -macro_name [dict get $stores $west] -location [list $x $bank_y] -orientation MY -exact
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name [dict get $stores $east] -location [list $x $bank_y] -orientation R0 -exact
    set x [expr {$x + $bank_width}]
}
place_macro -macro_name [dict get $stores table] \
    -location [list $x [on_m4_track [expr {$core_top - $table_height}]]] -orientation MY -exact
set x [expr {$x + $table_width + $channel}]
place_macro -macro_name [dict get $stores crossfade] -location [list $x $bank_y] -orientation MY -exact
puts "floorplan: store row ends at [format %.2f [expr {$x + $bank_width}]] um"

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Every port faces the top logic region on the east edge.
set sides [ports_by_side]
set_io_pin_constraint -region "right:*" -pin_names [dict get $sides right]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# A first placement without pins gives the pin placer the logic's positions.
global_placement -skip_io -density $place_density
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, upright straps on M5 and level ones on M6, stores joined
# from their M4 pins. The M6 straps are the pins that the top's grid lands on.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name stores -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_256x32} \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid stores -layers {M4 M5}
pdngen

save_stage 2_floorplan
