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
# From the west: the generator over a channel that carries the west streams,
# clock, reset and scan east, then the top logic region, then the
# interpolators at a 254 um pitch with 10 um channels for the stations.
# Partition origins lie on a grid of 1.728 um in x and 8.64 um in y, the
# least common multiples of the site, the row and the M4 to M7 track pitches,
# so that every partition pin lies on the top's tracks. Off the tracks, the
# router found no access point for the interpolators' clock pins.
set grid_x 1.728
set grid_y 8.64
proc on_grid {value step} {
    return [expr {$step * ceil($value / $step - 1e-9)}]
}

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set gen_width    [expr {[[[ord::get_db] findMaster tuba_gen] getWidth] / double($dbu)}]
set gen_x        $grid_x
set gen_y        $grid_y
set region_x     [expr {$gen_x + $gen_width}]
# The top logic outside the stations is about 2,360 um2 with scan flops, 35%
# of a 42 um wide region.
set region_width 42.0
set channel      10.0
set interp_x     [on_grid [expr {$region_x + $region_width + $channel}] $grid_x]
set interp_y     $grid_y
set interp_pitch [on_grid 254.0 $grid_x]

place_macro -macro_name u_gen -location [list $gen_x $gen_y] -orientation R0 -exact
for {set index 0} {$index < 4} {incr index} {
    set x [expr {$interp_x + $index * $interp_pitch}]
    place_macro -macro_name u_interp$index -location [list $x $interp_y] -orientation R0 -exact
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# The rows south and north of each interpolator are cut along its width,
# and the sliver of rows west of the generator, which no strap reaches.
proc cut_rows {x_min x_max y_min y_max} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y_max || [$box yMax] <= $y_min} continue
        if {[$box xMin] >= $x_max || [$box xMax] <= $x_min} continue
        set site   [$row getSite]
        set pitch  [$row getSpacing]
        set orient [$row getOrient]
        set name   [$row getName]
        lassign [$row getOrigin] x y
        set count  [$row getSiteCount]
        odb::dbRow_destroy $row
        set west [expr {($x_min - $x) / $pitch}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL [expr {min($west, $count)}] $pitch
        }
        set east [expr {($x_max - $x + $pitch - 1) / $pitch}]
        if {$east < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $east * $pitch}] $y $orient HORIZONTAL \
                [expr {$count - $east}] $pitch
        }
    }
}

set box [[$block findInst u_gen] getBBox]
set margin [expr {round(2.0 * $dbu)}]
cut_rows 0 [$box xMin] [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]
for {set index 0} {$index < 4} {incr index} {
    set box [[$block findInst u_interp$index] getBBox]
    cut_rows [$box xMin] [$box xMax] [expr {round($tree_strip_top * $dbu)}] [$box yMin]
    cut_rows [$box xMin] [$box xMax] [$box yMax] [expr {round($core_height * $dbu)}]
}

lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------------------
# Bus stations and repeaters
# ------------------------------------------------------------------------------
# Channel k lies west of u_interp<k>. The top logic region abuts channel 0 and
# counts as part of it.
set channels {}
for {set index 0} {$index < 4} {incr index} {
    set east [expr {[[[$block findInst u_interp$index] getBBox] xMin] / double($dbu)}]
    lappend channels [list [expr {$east - $channel + $halo_x}] [expr {$east - $halo_x}]]
}

# Inverters and reset gates at a station's pins came out of mapping at the
# top level. A cell that feeds only one station, or whose every input comes
# from one station, its glue or its interpolator, belongs to that station.
proc station_of {inst {depth 0}} {
    set pattern {^g_lane\\?\[(\d+)\\?\]\.u_station\.}
    if {[regexp $pattern [$inst getName] -> index]} {
        return $index
    }
    if {$depth == 0 && ![[$inst getMaster] isBlock] && ![string match bus_repeater_* [$inst getName]]} {
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[llength [[$iterm getNet] getBTerms]] > 0} {
                set loads {}
                break
            }
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads [expr {[regexp $pattern [[$other getInst] getName] -> index] ? $index : -1}]
                }
            }
        }
        if {[llength [lsort -unique $loads]] == 1 && [lindex $loads 0] >= 0} {
            return [lindex $loads 0]
        }
    }
    if {[regexp {^u_interp(\d+)$} [$inst getName] -> index]} {
        return [expr {$depth > 0 ? $index : -1}]
    }
    if {$depth > 2 || [[$inst getMaster] isBlock] || [string match bus_repeater_* [$inst getName]]} {
        return -1
    }
    set found -1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 40} {
            return -1
        }
        set source -1
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set source [station_of [$other getInst] [expr {$depth + 1}]]
            }
        }
        if {$source < 0 || ($found >= 0 && $source != $found)} {
            return -1
        }
        set found $source
    }
    return $found
}

proc channel_of {inst} {
    if {[regexp {^u_interp(\d+)$} [$inst getName] -> index]} {
        return $index
    }
    return [expr {max(0, [station_of $inst])}]
}

# Every net between the top logic and a station, or between stations, gets a
# repeater in each channel that it passes, so no wire spans more than one
# interpolator pitch. Nets from ports (clock, scan enable) are left to repair.
set bus_nets {}
foreach inst [$block getInsts] {
    if {[station_of $inst] < 0} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set bus_nets [$net getName] $net
        }
    }
}

set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set repeaters {}
set hops      {}
set lanes     {}
set lane_of   {}
dict for {name net} $bus_nets {
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set sinks  {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] ni {CLK SE}} {
            lappend sinks [list [channel_of [$iterm getInst]] $iterm]
        }
    }
    if {$driver eq "" || [llength $sinks] == 0} continue
    # A lane is named after the net, so the westbound status links of all
    # stations share lanes bit by bit.
    regsub {^g_lane\\?\[\d+\\?\]\.} $name {} lane
    set start     [channel_of [$driver getInst]]
    set positions [lmap sink $sinks {lindex $sink 0}]
    if {[tcl::mathfunc::max {*}$positions] > $start} {
        set step 1
    } elseif {[tcl::mathfunc::min {*}$positions] < $start} {
        set step -1
    } else {
        continue
    }
    set current $net
    for {set position $start} {1} {incr position $step} {
        set loads {}
        foreach sink $sinks {
            if {$step * ([lindex $sink 0] - $position) > 0} {
                lappend loads [lindex $sink 1]
            }
        }
        if {[llength $loads] == 0} break
        set buffer [odb::dbInst_create $block $repeater bus_repeater_[llength $hops]]
        set next   [odb::dbNet_create $block bus_hop_[llength $hops]]
        [$buffer findITerm A] connect $current
        [$buffer findITerm Y] connect $next
        foreach load $loads {
            $load disconnect
            $load connect $next
        }
        dict lappend repeaters $position $buffer
        dict set lane_of [$next getName] $lane
        dict set lanes $lane [expr {$step > 0 ? 0 : 1}]
        lappend hops $next
        set current $next
    }
}
# Repair may size the repeaters but leaves the hops as planned. A repeater
# itself is not marked, because the timing-driven placer's repair stops on a
# net that has a marked load (RSZ-3006).
foreach net $hops {
    $net setDoNotTouch 1
}
puts "floorplan: [dict size $bus_nets] station nets, repeaters by channel [dict map {key value} $repeaters {llength $value}]"


# ------------------------------------------------------------------------------
# Bus band
# ------------------------------------------------------------------------------
# Over the interpolators the buses may use M6 only inside the band, which
# holds no power strap on M6 and no via stack through it. The band spans
# 184 rows (49.7 um) over the interpolators' west input pins. Global routing
# offers 3 M6 tracks in each 0.57 um cell over an interpolator, so the 214
# lanes and the clock trunk need about 45 um. The trunk takes the top rows.
set band_bottom [expr {$row_height + 333 * $row_height}]
set band_top    [expr {$band_bottom + 184 * $row_height}]
set trunk_rows  4

# Repeaters stand in columns in the west part of their channel, each in the
# row of its lane, so that a hop runs straight along one M6 track from one
# channel to the next. The stations fill the east part, each cell as near
# the row of the hop that feeds it as there is room.
proc band_rows {y_min y_max x_min x_max} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($y_min * $dbu) || [$box yMax] > round($y_max * $dbu)} continue
        if {[$box xMax] <= round($x_min * $dbu) || [$box xMin] >= round($x_max * $dbu)} continue
        lappend rows [list [$box yMin] $row]
    }
    return [lsort -integer -decreasing -index 0 $rows]
}

# Places an instance in a row at the first free site at or east of x and
# short of limit, and returns 1 if it fits. Cells already placed in the
# channel, such as taps, are kept clear of.
proc place_free {inst row x limit} {
    global taken
    set block  [ord::get_db_block]
    set site   [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    set origin [[$row getBBox] xMin]
    set y      [[$row getBBox] yMin]
    set width  [[$inst getMaster] getWidth]
    set limit  [expr {min($limit, [[$row getBBox] xMax])}]
    set x [expr {$origin + ((max($x, $origin) - $origin + $site - 1) / $site) * $site}]
    while {$x + $width <= $limit} {
        set clash ""
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clash [lindex $span 1]
            }
        }
        if {$clash eq ""} {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width}]]
            return 1
        }
        set x [expr {$origin + (($clash - $origin + $site - 1) / $site) * $site}]
    }
    return 0
}

proc row_distance {centre a b} {
    return [expr {abs([lindex $a 0] - $centre) - abs([lindex $b 0] - $centre)}]
}

set lane_order [lsort -dictionary [dict keys [dict filter $lanes value 0]]]
lappend lane_order {*}[lsort -dictionary [dict keys [dict filter $lanes value 1]]]
set lane_index {}
foreach lane $lane_order {
    dict set lane_index $lane [dict size $lane_index]
}
set lane_rows [expr {round(($band_top - $band_bottom) / $row_height) - $trunk_rows}]
set columns   [expr {int(ceil([llength $lane_order] / double($lane_rows)))}]
set column_pitch [expr {[$repeater getWidth] / double($dbu) + 2 * $site_width}]
puts "floorplan: [llength $lane_order] lanes in $lane_rows band rows, $columns repeater columns"

# Lanes are dealt evenly over the band's rows, so that the hops fill its
# height, and neighbouring lanes alternate between the columns.
proc lane_row {lane} {
    global trunk_rows lane_rows lane_order
    return [expr {$trunk_rows + int($lane * $lane_rows / double([llength $lane_order]))}]
}

set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

for {set index 0} {$index < 4} {incr index} {
    lassign [lindex $channels $index] west east
    set split [expr {$west + $columns * $column_pitch + $site_width}]
    set band  [band_rows $band_bottom $band_top $west $east]
    set all   [band_rows [expr {$interp_y + 1.0}] [expr {$interp_y + 149.0}] $west $east]

    # Repeaters by lane
    set count 0
    if {[dict exists $repeaters $index]} {
        foreach buffer [dict get $repeaters $index] {
            set hop  [[[$buffer findITerm Y] getNet] getName]
            set lane [dict get $lane_index [dict get $lane_of $hop]]
            set row  [lindex $band [lane_row $lane] 1]
            set x    [expr {round(($west + ($lane % $columns) * $column_pitch) * $dbu)}]
            if {![place_free $buffer $row $x [expr {round($split * $dbu)}]]} {
                error "floorplan: [$buffer getName] does not fit its row in channel $index"
            }
            incr count
        }
    }

    # Station cells near the rows of their hops
    set stations {}
    foreach inst [$block getInsts] {
        if {[station_of $inst] != $index} continue
        set target [expr {[llength $band] / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $lane_of [$net getName]]} {
                set lane [dict get $lane_index [dict get $lane_of [$net getName]]]
                set target [lane_row $lane]
                break
            }
        }
        lappend stations [list $target [$inst getName] $inst]
    }
    set stations [lsort -integer -index 0 [lsort -index 1 $stations]]
    foreach entry $stations {
        lassign $entry target name inst
        set target_y [lindex $band [expr {min($target, [llength $band] - 1)}] 0]
        set placed 0
        foreach candidate [lsort -command [list row_distance $target_y] $all] {
            if {[place_free $inst [lindex $candidate 1] [expr {round($split * $dbu)}] [expr {round($east * $dbu)}]]} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "floorplan: station $index does not fit channel $index"
        }
    }
    puts "floorplan: channel $index holds [llength $stations] station cells and $count repeaters"
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Top cells have rails on M1 and M2 and upright M5 straps. Above them every
# layer from M6 carries straps over the whole strip: M6 (level) lands on the
# interpolators' M5 pins and the top's M5 straps, M7 (upright) on the M6
# straps and the generator's M6 pins, and M8 and M9 form the mesh that the
# bumps feed. M6 has no strap inside the bus band, so no via stack passes
# through it there. M8 runs across the band, joined only to M7.
#
# The deck limits M6 to 640 nm across and M7 to 640 nm wide, and bars an
# even multiple of 32 nm, so both take 0.544 um (17 x 32 nm). M8 and M9 may
# be 2 um wide at most. The technology LEF gives V6 a cut spacing of 34 nm
# where the deck wants 45 nm, so V6 arrays get a cut pitch of 78 nm. The
# other cut layers' LEF spacings (V5 34, V7 46, V8 57 nm) meet the deck;
# M8 to M9 keeps its pitch of 114 nm.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch 5.6
set mesh_width  1.8
set mesh_space  1.0
set fine_width  0.544
set fine_space  0.072

# The supply analysis feeds a partition's current in at the middle of each
# of its pin shapes: the interpolators' M5 pins at one height across their
# width, the generator's M6 pins at one place along their length. An M5
# pin is 0.12 um wide, so every micron between that point and a via adds
# about 10 mV of drop. So a VSS and VDD pair of M6 straps lies tight against
# the interpolators' pin middle, and a pair of M7 straps against the
# generator's, and the other straps of those layers repeat from them.
proc pin_middle {master_name axis} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    foreach mpin [[$master findMTerm VSS] getMPins] {
        foreach box [$mpin getGeometry] {
            if {$axis eq "y" && [$box getDY] > [$box getDX]} {
                return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
            if {$axis eq "x" && [$box getDX] > 100 * [$box getDY]} {
                return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    error "floorplan: $master_name has no VSS pin along $axis"
}
set pin_row    [expr {$interp_y + [pin_middle tuba_interp y]}]
set pin_column [expr {$gen_x + [pin_middle tuba_gen x]}]
set m6_first   [expr {$pin_row - $fine_space / 2.0 - $fine_width / 2.0}]
set m6_first   [expr {$m6_first - $strap_pitch * floor(($m6_first - $gen_y - 1.0) / $strap_pitch)}]
set m7_first   [expr {$pin_column - $fine_space / 2.0 - $fine_width / 2.0}]
set m7_first   [expr {$m7_first - 5.4 * floor(($m7_first - 2.0) / 5.4)}]

# The top's M5 straps stand 1.35 um apart, because in the channels they
# carry the repeaters' current along the band to the M6 straps beyond it.
# M6 pairs below and above the band, and one pair at the top of the
# generator's south channel, which leaves the west pins below it room on M6.
set half_pair   [expr {$fine_space / 2.0 + $fine_width}]
set below_band  [expr {int(floor(($band_bottom - 0.5 - $half_pair - $m6_first) / $strap_pitch)) + 1}]
set above_first [expr {$m6_first + $strap_pitch * ceil(($band_top + 0.5 + $half_pair - $m6_first) / $strap_pitch)}]
set channel_pair_offset [expr {$gen_y - 1.6 - $row_height}]

# M8 pairs straddle the M6 pairs, with the M8 spacing of 1 um between them.
set m8_first [expr {$m6_first + $fine_width / 2.0 + $fine_space / 2.0 - $mesh_space / 2.0 - $mesh_width / 2.0}]
set m8_first [expr {$m8_first - $strap_pitch * floor(($m8_first - 2.0) / $strap_pitch)}]
puts [format "floorplan: partition pins meet the grid at y %.3f um (M6) and x %.3f um (M7)" $pin_row $pin_column]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $fine_width -spacing 0.2 -pitch $strap_pitch \
    -offset $channel_pair_offset -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $fine_width -spacing $fine_space -pitch $strap_pitch \
    -offset [expr {$m6_first - $row_height}] -starts_with GROUND -number_of_straps $below_band
add_pdn_stripe -grid core -layer M6 -width $fine_width -spacing $fine_space -pitch $strap_pitch \
    -offset [expr {$above_first - $row_height}] -starts_with GROUND
add_pdn_stripe -grid core -layer M7 -width $fine_width -spacing $fine_space -pitch 5.4 -offset $m7_first \
    -starts_with GROUND
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_space -pitch $strap_pitch \
    -offset [expr {$m8_first - $row_height}] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_space -pitch $strap_pitch -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

define_pdn_grid -name interpolators -voltage_domains CORE -macro -cells tuba_interp \
    -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid interpolators -layers {M5 M6}

# The generator's halo reaches the west edge, so that no strap is left in the
# sliver beside it, where no M7 strap can reach.
define_pdn_grid -name generator -voltage_domains CORE -macro -cells tuba_gen \
    -halo [list $gen_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid generator -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

# The first VSS strap on M5 stands 0.04 um east of the west pins' ends, and
# its via stack lands an M4 pad on every VSS rail. A pin on the track next to
# a rail had no room to turn before the pad (route-16: 8 shorts and spacing
# markers, all against that strap). Below the generator the strap and its
# stacks are taken out; those rails are fed by the next VSS strap, 1.35 um
# east, and by every one after it.
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox xMax] <= round(0.4 * $dbu) && [$sbox yMax] <= round($gen_y * $dbu)} {
            odb::dbSBox_destroy $sbox
            incr removed
        }
    }
}
puts "floorplan: $removed shapes of the west VSS strap taken out below the generator"

# ------------------------------------------------------------------------------
# Routing keep-outs
# ------------------------------------------------------------------------------
# A hop may cross an interpolator only on M6 inside the band. Over each
# interpolator M6 is closed outside the band, up to the die's edges, and
# the rows beside it on the south and north close M2 to M5 and M2 to M4;
# the north rows keep M5 for the coefficient pins. Those rows are cut away
# before the taps go in, so that no cell needs a pin there. The tree strip
# along the south edge stays open, because the clock tree's buffers and
# wires stand there; a hop would leave its band by some 90 um to reach it.
proc keep_out {layers x_min y_min x_max y_max} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach layer $layers {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round($x_min * $dbu)}] [expr {round($y_min * $dbu)}] \
            [expr {round($x_max * $dbu)}] [expr {round($y_max * $dbu)}]
    }
}

set die_top $core_height
for {set index 0} {$index < 4} {incr index} {
    set box [[$block findInst u_interp$index] getBBox]
    set x_min  [expr {[$box xMin] / double($dbu)}]
    set x_max  [expr {[$box xMax] / double($dbu)}]
    set y_min  [expr {[$box yMin] / double($dbu)}]
    set y_max  [expr {[$box yMax] / double($dbu)}]
    keep_out M6 $x_min $tree_strip_top $x_max $band_bottom
    keep_out M6 $x_min $band_top $x_max $die_top
    keep_out {M2 M3 M4 M5} $x_min $tree_strip_top $x_max $y_min
    keep_out {M2 M3 M4} $x_min $y_max $x_max $die_top
}
puts [format "floorplan: bus band from %.2f to %.2f um, trunk tracks above %.2f um" $band_bottom $band_top \
    [expr {$band_top - $trunk_rows * $row_height}]]

# ------------------------------------------------------------------------------
# Reply registers beside the west pins
# ------------------------------------------------------------------------------
# rpl_ready and rpl_data cross the generator between the west pins and the
# top logic region, and the on-chip variation over the clock's insertion
# leaves them about 350 ps inside the strip. The reply registers that
# rpl_ready selects into and that drive rpl_data, with the two gates of the
# select in front of each, are kept in the generator's south channel beside
# the pins, so that both wires across the generator run between registers.
set reply_region [odb::dbRegion_create $block reply_west]
$reply_region setRegionType EXCLUSIVE
odb::dbBox_create $reply_region [expr {round(($gen_x + 0.5) * $dbu)}] [expr {round(($tree_strip_top + 0.27) * $dbu)}] \
    [expr {round(($gen_x + 24.0) * $dbu)}] [expr {round(($gen_y - 0.54) * $dbu)}]
set reply_group [odb::dbGroup_create $reply_region reply_west]
set reply_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^u_reply\.(count|read_pointer|rpl_valid|rpl_data)} [$inst getName]]} continue
    dict set reply_cells [$inst getName] $inst
    # the select's gates: the driver of D and the drivers of its inputs
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    foreach driver [[$d getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        dict set reply_cells [$gate getName] $gate
        foreach input [$gate getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach source [[$input getNet] getITerms] {
                if {![$source isOutputSignal]} continue
                set cell [$source getInst]
                if {[[$cell getMaster] isBlock] || [string match *_DFF_* [$cell getName]]} continue
                dict set reply_cells [$cell getName] $cell
            }
        }
    }
}
dict for {name inst} $reply_cells {
    $reply_group addInst $inst
}
puts "floorplan: [dict size $reply_cells] reply cells kept beside the west pins"

# ------------------------------------------------------------------------------
# Generator reset register beside its pin
# ------------------------------------------------------------------------------
# The RTL's top_rst_n and gen_rst_n hold the same value, and synthesis keeps
# one register for both. On route-20 eco-3 it stood 36 um east and 73 um
# south of u_gen's rst_n pin, its QN drove nine loads, and a BUFx2 drove the
# pin's wire: 281 ps from its clock to the pin at SS, where tuba_gen's
# constraints leave the top 200 ps. The register is split again as
# gen_rst_n, which drives the pin alone from the row beside it.
set gen_reset_pin [[$block findInst u_gen] findITerm rst_n]
set iterm $gen_reset_pin
set inverter ""
while 1 {
    set driver [lindex [lmap other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} continue
        $other getInst
    }] 0]
    if {[[$driver getMaster] isSequential]} break
    if {[string match INV* [[$driver getMaster] getName]]} {
        set inverter [expr {$inverter eq "" ? [$driver getMaster] : ""}]
    }
    set iterm [$driver findITerm A]
}
set gen_reset [odb::dbInst_create $block [$driver getMaster] {u_reset.gen_rst_n$_DFF_P_}]
foreach pin {CLK D SE SI} {
    [$gen_reset findITerm $pin] connect [[$driver findITerm $pin] getNet]
}
$gen_reset_pin disconnect
set gen_reset_cells [list $gen_reset]
if {$inverter eq ""} {
    [$gen_reset findITerm QN] connect [odb::dbNet_create $block gen_rst_n_pin]
} else {
    lappend gen_reset_cells [odb::dbInst_create $block $inverter gen_rst_n_inverter]
    [$gen_reset findITerm QN] connect [odb::dbNet_create $block gen_rst_n_bar]
    [[lindex $gen_reset_cells 1] findITerm A] connect [$block findNet gen_rst_n_bar]
    [[lindex $gen_reset_cells 1] findITerm Y] connect [odb::dbNet_create $block gen_rst_n_pin]
}
$gen_reset_pin connect [$block findNet gen_rst_n_pin]
set pin_box [$gen_reset_pin getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && [$box xMin] > [$pin_box xMin]
            && [$box xMin] < [$pin_box xMax] + 2 * $dbu} {
        set reset_row $row
    }
}
foreach inst $gen_reset_cells {
    if {![place_free $inst $reset_row [$pin_box xMax] [expr {[$pin_box xMax] + 20 * $dbu}]]} {
        error "floorplan: no room for [$inst getName] beside u_gen/rst_n"
    }
}
puts "floorplan: [$driver getName] split for u_gen/rst_n as [join [lmap inst $gen_reset_cells {$inst getName}] { and }]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The west pins stand in the generator's south channel below its M6 pair.
# They alternate between M4 and M6, each layer's pins two tracks apart, so
# that every pin has a free track beside it on its own layer and no via of
# one lands beside a via of the next. One track apart, the router could not
# reach them without shorts.
proc west_slots {layer low high} {
    set grid   [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set slots  {}
    foreach y [$grid getGridY] {
        if {$y >= round($low * $dbu) && $y <= round($high * $dbu)} {
            lappend slots [list $y $layer]
        }
    }
    return [lmap {slot skip} $slots {set slot}]
}

set sides [ports_by_side]
set west_pins [lsort -dictionary [dict get $sides left]]
set pair_bottom [expr {$row_height + $channel_pair_offset - $fine_width / 2.0}]
set slots [lsort -integer -index 0 [concat \
    [west_slots M4 0.4 [expr {$gen_y - 0.3}]] \
    [west_slots M6 0.4 [expr {$pair_bottom - 0.3}]]]]
if {[llength $slots] < [llength $west_pins]} {
    error "floorplan: [llength $west_pins] west pins for [llength $slots] slots"
}
# Spread the pins over the slots evenly, from the south.
set step [expr {double([llength $slots]) / [llength $west_pins]}]
set index 0
foreach name $west_pins {
    lassign [lindex $slots [expr {int($index * $step)}]] y layer
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list 0.0 [expr {$y / double($dbu)}]] \
        -pin_size [list 0.2 $width] -force_to_die_boundary
    incr index
}

# Coefficient pins
# Each stands straight above its interpolator's M5 pin and is joined to it
# by a short M5 stub. The rows north of the interpolators are cut and closed
# on M2 to M4, and M6 there belongs to no signal, so a port buffer or a pin
# off the partition pin's track had no way across.
for {set index 0} {$index < 4} {incr index} {
    foreach name [lsearch -all -inline -glob [dict get $sides top] coef${index}_*] {
        set net [$block findNet $name]
        set iterm [lindex [$net getITerms] 0]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
        place_pin -pin_name $name -layer M5 -location [list $x $core_height] \
            -pin_size [list $width 0.2] -force_to_die_boundary
        $net setDoNotTouch 1
    }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

global_placement -skip_io -density $place_density
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
