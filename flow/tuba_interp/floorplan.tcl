# ==============================================================================
# floorplan.tcl : interpolator die, bank row, pins and power grid
# ==============================================================================
source [file join [file dirname [info script]] .. lib common.tcl]
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/rows.tcl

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

# The banks' pins lie on the M4 track grid only if their origins lie on it,
# or the router finds no access to them.
set bank_y [expr {0.048 * ceil($row_height / 0.048)}]

set pair 0
foreach {west east} $banks {
    set west [lindex $west 1]
    set east [lindex $east 1]
    set x [expr {$pair * $pair_pitch}]
    place_macro -macro_name $west -location [list $x $bank_y] -orientation MY -exact
    place_macro -macro_name $east -location [list [expr {$x + $bank_width + $channel}] $bank_y] -orientation R0 -exact
    incr pair
}

# ------------------------------------------------------------------------------
# Read selects
# ------------------------------------------------------------------------------
# No horizontal layer is free over the bank row, so a read select placed in
# another pair's channel had its wires cross the macros on M2 and M4, and
# global routing overflowed there. The read registers of a pair's two banks
# are kept in a box just above the mouth of their pin channel, so the point
# select stays in the channel and the lane's merge of the three slots of a
# bank lies above the bank row.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel_top [expr {round(($bank_y + 84.0) * $dbu)}]
set pair 0
foreach {west east} $banks {
    set west_box [[$block findInst [lindex $west 1]] getBBox]
    set east_box [[$block findInst [lindex $east 1]] getBBox]
    set region [odb::dbRegion_create $block pair_channel_$pair]
    $region setRegionType INCLUSIVE
    set centre [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
    set mouth  [expr {$channel_top + round([lindex $macro_halo 1] * $dbu)}]
    odb::dbBox_create $region [expr {$centre - 8 * $dbu}] $mouth [expr {$centre + 8 * $dbu}] \
        [expr {$mouth + 10 * $dbu}]
    set group [odb::dbGroup_create $region pair_channel_$pair]
    set members 0
    foreach bank [list $west $east] {
        set prefix "bank_macro\\\[[lindex $bank 0]\\\]."
        foreach inst [$block getInsts] {
            if {[string first $prefix [$inst getName]] != 0} continue
            if {[[$inst getMaster] isBlock]} continue
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: pair $pair keeps $members read select cells above its channel"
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
# Channel fan-out
# ------------------------------------------------------------------------------
# A net with loads in the pin channels of several pairs has to leave each
# channel at its mouth and run east or west above the bank row, because no
# horizontal layer is free over the banks. Left to itself, the buffering put
# such nets straight across the banks and global routing overflowed there. So
# each such net gets one buffer per channel, fixed just above the channel's
# mouth, which drives the loads in that channel. The trial placement above
# gives the loads' positions. The SRAM pins lie just inside the banks' edges,
# so the channels are taken 1 um wider.
set bank_row_top [expr {round(($bank_y + 84.0) * $dbu)}]
set channel_spans {}
foreach {west east} $banks {
    set west_box [[$block findInst [lindex $west 1]] getBBox]
    set east_box [[$block findInst [lindex $east 1]] getBBox]
    lappend channel_spans [list [$west_box xMax] [$east_box xMin]]
}
proc channel_at {x y} {
    if {$y >= $::bank_row_top} {
        return -1
    }
    set index 0
    foreach span $::channel_spans {
        if {$x >= [lindex $span 0] - $::dbu && $x <= [lindex $span 1] + $::dbu} {
            return $index
        }
        incr index
    }
    return -1
}

set fanout_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set fanout       {}
set fanout_count 0
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {[string tolower [[$iterm getMTerm] getName]] eq "clk"} {
            set clock 1
        }
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        set index [channel_at $x $y]
        if {$index >= 0} {
            dict lappend loads $index $iterm
        }
    }
    if {$clock || [dict size $loads] < 2} continue
    dict for {index iterms} $loads {
        set buffer [odb::dbInst_create $block $fanout_master channel_fanout_$fanout_count]
        set branch [odb::dbNet_create $block channel_fanout_net_$fanout_count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        dict lappend fanout $index $buffer
        incr fanout_count
    }
    incr split_nets
}

# The buffers of a channel stand in rows above its mouth, clear of the halo.
dict for {index buffers} $fanout {
    lassign [lindex $channel_spans $index] left right
    set centre [expr {($left + $right) / 2.0 / $dbu}]
    set bottom [expr {$bank_row_top / double($dbu) + [lindex $macro_halo 1]}]
    fill_rows $buffers [expr {$centre - 12.0}] [expr {$centre + 12.0}] $bottom [expr {$bottom + 12.0}]
}
puts "floorplan: $split_nets nets split by channel with $fanout_count buffers"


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
