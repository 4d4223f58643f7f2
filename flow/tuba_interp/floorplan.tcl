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
# Power grid
# ------------------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 over the whole core, banks joined from their
# M4 pins. M5 straps are the pins that the top's grid lands on. The grid is
# built ahead of the pins, because the feedthrough strip lies between straps.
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

# ------------------------------------------------------------------------------
# Bank pins
# ------------------------------------------------------------------------------
# A bank's signal and clock pins are 24 nm squares on M4 at its edge, inside
# its own M4 obstruction, and are reached along M4 from the channel. A V4
# that lands on one from the M5 track above hangs its M4 enclosure (46 nm)
# into the obstruction, and route-16 kept two such shorts (banks 8 and 10)
# through all 16 passes. With V4 blocked over each pin only, route-18 kept
# the same class on the first M5 track outside the edge: a V4 at 30 nm from
# the edge, where the enclosure comes 7 nm from the obstruction and the VSS
# pin (banks 2 and 8, through all 16 passes). The obstruction counts as wide
# metal, which needs 72 nm. So V4 is blocked along the whole pin edge, from
# the pins' inner side to 100 nm outside, which leaves the first M5 track
# with a V4 at 126 nm from the edge and its enclosure 103 nm from it. The
# pins keep their planar access, and M5 stays open there, because the
# abstract takes every M5 blockage for the strip's.
set v4 [[ord::get_db_tech] findLayer V4]
set m5_layer [[ord::get_db_tech] findLayer M5]
set v4_reach [expr {round(0.100 * $dbu)}]
set pin_blockages 0
foreach entry $banks {
    set inst [$block findInst [lindex $entry 1]]
    set bank_box [$inst getBBox]
    set pin_boxes {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend pin_boxes [$iterm getBBox]
    }
    set x_min [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box xMin}]]
    set x_max [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box xMax}]]
    set y_min [tcl::mathfunc::min {*}[lmap box $pin_boxes {$box yMin}]]
    set y_max [tcl::mathfunc::max {*}[lmap box $pin_boxes {$box yMax}]]
    if {$x_max == [$bank_box xMax]} {
        set x_max [expr {$x_max + $v4_reach}]
    } elseif {$x_min == [$bank_box xMin]} {
        set x_min [expr {$x_min - $v4_reach}]
    } else {
        error "floorplan: the pins of [$inst getName] are not on its east or west edge"
    }
    odb::dbObstruction_create $block $v4 $x_min [expr {$y_min - $v4_reach}] $x_max [expr {$y_max + $v4_reach}]
    # M5 over a bank has no way down, since the bank obstructs M1 to M4, but
    # the global router counts its tracks: on route-19 it led the verticals of
    # bank_macro[2].u_sram.address[1] and channel_fanout_net_60 down the
    # routing cell that straddles the bank's edge, and the detailed router
    # then dropped them to M4 inside the obstruction or through the V4
    # blockage. M5 is blocked over each bank; the abstract leaves blockages
    # over macros out of its strip opening.
    odb::dbObstruction_create $block $m5_layer [$bank_box xMin] [$bank_box yMin] [$bank_box xMax] [$bank_box yMax]
    incr pin_blockages
}
puts "floorplan: V4 blocked along the pin edges of $pin_blockages banks, M5 over each"

# ------------------------------------------------------------------------------
# Feedthroughs
# ------------------------------------------------------------------------------
# Each lane crosses the partition under one M6 track of the top's bus band,
# with an M5 pin at each end on which the top lands with one V5, and its
# repeater in the row between the two. Eastbound lanes enter at the west
# column and westbound lanes at the east one, so that no lane's two hops
# share a track. The bank row and its halo reach into the band's lower part,
# so lanes start in the first row above them and run up to the band's top
# edge, but skip the rows under the top's two supply pairs in the band. Lanes
# take the tracks in lane order (ft_east 0 to 217, then ft_west 0 to 8). Even
# and odd lanes use different M5 tracks of each column and different sites of
# their row, because two neighbouring lanes can share a row.

# Lanes and their repeaters
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer $top_routing_layer]
set lanes {}
foreach inst [$block getInsts] {
    if {![regexp {^(east|west)_lane\\?\[(\d+)\\?\]\.u_feedthrough\.u_repeater$} [$inst getName] -> direction index]} continue
    if {[[$inst getMaster] getName] ne $feed_repeater} {
        error "floorplan: [$inst getName] is a [[$inst getMaster] getName], not $feed_repeater"
    }
    set input  [$block findBTerm "ft_${direction}_in\[$index\]"]
    set output [$block findBTerm "ft_${direction}_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL" ||
        [$input getNet] ne [[$inst findITerm A] getNet] || [$output getNet] ne [[$inst findITerm Y] getNet]} {
        error "floorplan: [$inst getName] does not join ft_${direction}_in and ft_${direction}_out\[$index\]"
    }
    lappend lanes [list [expr {$direction eq "west"}] $index $direction $inst $input $output]
}
set lanes [lsort -integer -index 0 [lsort -integer -index 1 $lanes]]
set feed_ports [llength [lsearch -all [lmap port [$block getBTerms] {$port getName}] ft_*]]
if {[llength $lanes] == 0 || 2 * [llength $lanes] != $feed_ports} {
    error "floorplan: [llength $lanes] feedthrough repeaters for $feed_ports ft_ ports"
}

# Strip between the strap pairs nearest the middle
lassign [lmap value $bus_band {expr {round($value * $dbu)}}] band_bottom band_top
set clearance [expr {round($feed_clearance * $dbu)}]
set repeater_width [[[ord::get_db] findMaster $feed_repeater] getWidth]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $pin_layer} continue
            if {[$box yMax] < $band_bottom || [$box yMin] > $band_top} continue
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
}
set straps [lsort -integer -index 0 $straps]
set middle [expr {round($core_width / 2 * $dbu)}]
set gap {}
foreach west [lrange $straps 0 end-1] east [lrange $straps 1 end] {
    set low  [lindex $west 1]
    set high [lindex $east 0]
    if {$high - $low < 2 * $clearance + 4 * $repeater_width} continue
    if {$gap eq "" || abs($low + $high - 2 * $middle) < abs([lindex $gap 0] + [lindex $gap 1] - 2 * $middle)} {
        set gap [list $low $high]
    }
}
if {$gap eq ""} {
    error "floorplan: no gap between the $top_routing_layer straps holds the feedthrough strip"
}
lassign $gap strip_west strip_east

# Column tracks: outer for even lanes, inner for odd ones
set width  [$pin_layer getWidth]
set inside {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
    if {$x - $width / 2 >= $strip_west + $clearance && $x + $width / 2 <= $strip_east - $clearance} {
        lappend inside $x
    }
}
set west_column [list [lindex $inside 0] [lindex $inside 2]]
set east_column [list [lindex $inside end] [lindex $inside end-2]]

# Lane rows: above the bank row and its halo, clear of the band's straps
set bank_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_top [expr {max($bank_top, [[$inst getBBox] yMax] + round($halo_y * $dbu))}]
    }
}
set strap_rows [lmap value $band_strap_rows {expr {round($value * $dbu)}}]
set lane_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < max($bank_top, $band_bottom) || [$box yMax] > $band_top} continue
    if {[$box xMin] > $strip_west || [$box xMax] < $strip_east} continue
    set clear 1
    foreach {low high} $strap_rows {
        if {[$box yMax] > $low && [$box yMin] < $high} {
            set clear 0
        }
    }
    if {$clear} {
        lappend lane_rows [list [$box yMin] $row]
    }
}
set lane_rows [lsort -integer -index 0 $lane_rows]

# Runs of adjoining lane rows and their M6 tracks
set m6_grid  [$block findTrackGrid [$tech findLayer M6]]
set m6_pitch [lindex [$m6_grid getGridPatternY 0] 2]
set runs     {}
set tracks   {}
set previous {}
foreach entry $lane_rows {
    set box [[lindex $entry 1] getBBox]
    if {$previous ne "" && [$box yMin] != $previous} {
        lappend runs $tracks
        set tracks {}
    }
    foreach y [$m6_grid getGridY] {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            lappend tracks $y
        }
    }
    set previous [$box yMax]
}
lappend runs $tracks

# Lanes per run in proportion to its tracks, largest remainders first
set sizes      [lmap run $runs {llength $run}]
set total      [tcl::mathop::+ {*}$sizes]
set counts     [lmap size $sizes {expr {[llength $lanes] * $size / $total}}]
set remainders [lmap size $sizes {expr {[llength $lanes] * $size % $total}}]
set spare      [expr {[llength $lanes] - [tcl::mathop::+ {*}$counts]}]
foreach index [lrange [lsort -integer -decreasing -indices $remainders] 0 [expr {$spare - 1}]] {
    lset counts $index [expr {[lindex $counts $index] + 1}]
}

# Three tracks apart where a run has room, two and three elsewhere, spread
# evenly. A mean gap under 2.5 tracks would put two gaps of two in succession
# and three lanes in one row, which has two repeater sites.
set lane_y {}
set short_gaps 0
foreach run $runs count $counts {
    if {$count == 0} continue
    set last [expr {[llength $run] - 1}]
    set step [expr {$count > 1 ? min(3.0, double($last) / ($count - 1)) : 0.0}]
    if {$count > 1 && $step < 2.5} {
        error "floorplan: $count lanes on [llength $run] band tracks"
    }
    set offset [expr {($last - round($step * ($count - 1))) / 2}]
    for {set k 0} {$k < $count} {incr k} {
        set y [lindex $run [expr {$offset + round($k * $step)}]]
        if {$k > 0 && $y - [lindex $lane_y end] == 2 * $m6_pitch} {
            incr short_gaps
        }
        lappend lane_y $y
    }
}

# Pins, repeaters and their nets, which repair must keep
set site   [expr {round($site_width * $dbu)}]
set centre [expr {([lindex $west_column 1] + [lindex $east_column 1]) / 2}]
set slots  [list [expr {$centre - $repeater_width - $site}] [expr {$centre + $site}]]
set pin_size [list [expr {$width / double($dbu)}] $feed_pin_length]
set row_lanes {}
set lane 0
foreach entry $lanes {
    lassign $entry westbound index direction inst input output
    set y [lindex $lane_y $lane]
    set parity [expr {$lane % 2}]
    set in_x   [lindex [expr {$westbound ? $east_column : $west_column}] $parity]
    set out_x  [lindex [expr {$westbound ? $west_column : $east_column}] $parity]
    place_pin -pin_name [$input getName] -layer $top_routing_layer -pin_size $pin_size \
        -location [list [expr {$in_x / double($dbu)}] [expr {$y / double($dbu)}]]
    place_pin -pin_name [$output getName] -layer $top_routing_layer -pin_size $pin_size \
        -location [list [expr {$out_x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach {port x} [list $input $in_x $output $out_x] {
        set box [$port getBBox]
        if {[$box xMin] + [$box xMax] != 2 * $x || [$box yMin] + [$box yMax] != 2 * $y} {
            error "floorplan: [$port getName] is not centred on its tracks"
        }
    }

    set row {}
    foreach candidate $lane_rows {
        if {[lindex $candidate 0] <= $y} {
            set row [lindex $candidate 1]
        }
    }
    dict incr row_lanes [[$row getBBox] yMin]
    if {[dict get $row_lanes [[$row getBBox] yMin]] > 2} {
        error [format "floorplan: lane %d puts a third repeater in the row at %.3f um" $lane \
            [expr {[[$row getBBox] yMin] / double($dbu)}]]
    }
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (([lindex $slots $parity] - $origin) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    [$input getNet] setDoNotTouch 1
    [$output getNet] setDoNotTouch 1
    incr lane
}
puts [format "floorplan: %d lanes (%s) on %s band tracks, %d gaps of two tracks, from %.3f to %.3f um, columns at %s and %s um" \
    $lane [join $counts /] [join $sizes /] $short_gaps \
    [expr {[lindex $lane_y 0] / double($dbu)}] [expr {[lindex $lane_y end] / double($dbu)}] \
    [join [lmap x $west_column {format %.3f [expr {$x / double($dbu)}]}] /] \
    [join [lmap x $east_column {format %.3f [expr {$x / double($dbu)}]}] /]]

# The partition's own M5 is kept out of the strip, because the abstract leaves
# the strip open for the top's router. Each M5 track gets a blockage of its
# own, one wire wide, because the router keeps 72 nm, the spacing of wide M5,
# from a blockage 25 nm or wider: a blockage over the whole strip with a
# 24 nm window beside each pin left every pin in a spacing marker. A track
# is open near the pins on it and on the tracks beside it, because a V4
# landing may hang up to its length (46 nm) off a pin's end, and the
# end-of-line rules reach 48 nm beyond it and 24.25 nm to the side.
set grid    [$block findTrackGrid $pin_layer]
set pitch   [lindex [$grid getGridPatternX 0] 2]
set end_gap [expr {2 * $pitch}]
set pins    {}
foreach entry $lanes {
    foreach port [lrange $entry 4 5] {
        set box [$port getBBox]
        dict lappend pins [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box yMin] [$box yMax]]
    }
}
set strip_bottom [expr {[tcl::mathfunc::min {*}[lmap entry $lanes {[[lindex $entry 4] getBBox] yMin}]] - round($row_height * $dbu)}]
set strip_top    [expr {[tcl::mathfunc::max {*}[lmap entry $lanes {[[lindex $entry 4] getBBox] yMax}]] + round($row_height * $dbu)}]
set blockages 0
foreach x [$grid getGridX] {
    if {$x - $width / 2 < $strip_west || $x + $width / 2 > $strip_east} continue
    set openings {}
    foreach track [list [expr {$x - $pitch}] $x [expr {$x + $pitch}]] {
        if {[dict exists $pins $track]} {
            lappend openings {*}[dict get $pins $track]
        }
    }
    set y $strip_bottom
    foreach span [lsort -integer -index 0 $openings] {
        set low [expr {[lindex $span 0] - $end_gap}]
        if {$low > $y} {
            odb::dbObstruction_create $block $pin_layer [expr {$x - $width / 2}] $y [expr {$x + $width / 2}] $low
            incr blockages
        }
        set y [expr {max($y, [lindex $span 1] + $end_gap)}]
    }
    odb::dbObstruction_create $block $pin_layer [expr {$x - $width / 2}] $y [expr {$x + $width / 2}] $strip_top
    incr blockages
}
puts [format "floorplan: %s blocked from %.3f to %.3f um by %d blockages" $top_routing_layer \
    [expr {$strip_west / double($dbu)}] [expr {$strip_east / double($dbu)}] $blockages]

# The partition's own M5 is kept out of the lanes' rows over the whole width
# too, so that the abstract leaves those rows open. The global router takes
# a block's obstruction on one layer off the capacity of the layer above it:
# with the M5 obstruction over the band, it offered the top about 4 of the 9
# M6 tracks of each cell. Away from the pins a blockage may be wide, and one
# fills each gap between two M5 straps, from the strip's bottom to its top.
set wide 0
set die   [$block getDieArea]
set edges [list [list [$die xMin] [$die xMin]]]
foreach strap $straps {
    lappend edges $strap
}
lappend edges [list [$die xMax] [$die xMax]]
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    set low  [lindex $west 1]
    set high [lindex $east 0]
    if {$low >= $strip_west && $high <= $strip_east} continue
    if {$high <= $low} continue
    odb::dbObstruction_create $block $pin_layer $low $strip_bottom $high $strip_top
    incr wide
}
puts [format "floorplan: %s blocked over the whole width from %.3f to %.3f um by %d more blockages" \
    $top_routing_layer [expr {$strip_bottom / double($dbu)}] [expr {$strip_top / double($dbu)}] $wide]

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


save_stage 2_floorplan
