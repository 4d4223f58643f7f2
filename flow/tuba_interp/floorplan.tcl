# ==============================================================================
# floorplan.tcl : interpolator die, bank row, pins and power grid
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
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $core_width $core_height] \
    -core_area [list 0 $row_height $core_width [expr {$core_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

swap_scan_flops

# ------------------------------------------------------------------------------
# Bank row
# ------------------------------------------------------------------------------
# Twelve banks along the south edge in six facing pairs. The west bank of a
# pair is mirrored, so both pin edges face the channel between them, where the
# read select and the write fan-out sit. The spare width goes to the channels.
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    regexp {bank_macro\\?\[(\d+)} [$inst getName] -> index
    lappend banks [list $index [$inst getName]]
}
set banks [lsort -integer -index 0 $banks]

set bank_width 16.72
set pair_count [expr {[llength $banks] / 2}]
set channel    [expr {$site_width * floor(($core_width / $pair_count - 2 * $bank_width) / $site_width)}]
set pair_pitch [expr {2 * $bank_width + $channel}]
puts "floorplan: [llength $banks] banks, pin channels of [format %.3f $channel] um"

set pair 0
foreach {west east} $banks {
    set west [lindex $west 1]
    set east [lindex $east 1]
    set x [expr {$pair * $pair_pitch}]
    place_macro -macro_name $west -location [list $x $row_height] -orientation MY -exact
    place_macro -macro_name $east -location [list [expr {$x + $bank_width + $channel}] $row_height] -orientation R0 -exact
    incr pair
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
# Broadcast, configuration, clock, reset and scan enter on the west edge above
# the bank row. The coefficient stream leaves on the north edge.
set bank_top  [expr {$row_height + 84.0 + $halo_y}]
set sides [ports_by_side]
set_io_pin_constraint -region "left:$bank_top-$core_height" -pin_names [dict get $sides left]
set_io_pin_constraint -region "top:*" -pin_names [dict get $sides top]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# A first placement without pins gives the pin placer the logic's positions.
global_placement -skip_io -density $place_density
place_pins -hor_layers M4 -ver_layers M5 -min_distance 4 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 over the whole core, banks joined from their
# M4 pins. M5 straps are the pins that the top's grid lands on.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {M4 M5}
pdngen

save_stage 2_floorplan
