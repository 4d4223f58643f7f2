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

# The rows north of the generator are cut too, but for its last 40 um. The
# top's global router sees no M7 over the generator, because it takes a
# block's obstruction on one layer (M6 here) off the capacity of the layer
# above, so a net between the rows south of the generator and those north of
# it must go round by the west edge or channel 0. Repair puts buffers on the
# straight line across the generator and the legalizer moved them to the
# nearest rows, often the northern ones: in a trial at 2 threads four such
# nets overflowed for the generator's whole height, and repair on the
# global-route parasitics then ran for over 30 minutes without ending. The
# north rows held top logic only over the generator's last 40 um (route-20:
# none west of x 160 um). A placement blockage would not serve: the global
# placer counts it as a fixed cell inside the reply cells' region too, whose
# placement then diverged (GPL-0305).
set box [[$block findInst u_gen] getBBox]
set north_x1 [expr {[$box xMax] - round(40.0 * $dbu)}]
cut_rows 0 $north_x1 [$box yMax] [expr {round($core_height * $dbu)}]
puts [format "floorplan: rows north of the generator cut from x 0 to %.3f um" [expr {$north_x1 / double($dbu)}]]

lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------
# Every bus, status and scan lane crosses the interpolators on one M6 track of
# the bus band, at the height of its feedthrough pins. The partition places
# those pins, so each lane's track is read from them, and the four copies must
# agree. The band spans 184 rows (49.7 um) over the interpolators' west input
# pins.
set band_bottom [expr {$row_height + 333 * $row_height}]
set band_top    [expr {$band_bottom + 184 * $row_height}]

set m6_tracks {}
foreach y [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] {
    dict set m6_tracks $y 1
}
set lane_y  {}
set ft_pins {}
for {set index 0} {$index < 4} {incr index} {
    foreach iterm [[$block findInst u_interp$index] getITerms] {
        if {![regexp {^ft_(east|west)_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> way end lane]} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[dict exists $lane_y "$way $lane"] && [dict get $lane_y "$way $lane"] != $y} {
            error "floorplan: u_interp$index [[$iterm getMTerm] getName] is off the track of lane $way $lane"
        }
        dict set lane_y "$way $lane" $y
        lappend ft_pins [list "u_interp$index [[$iterm getMTerm] getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[dict size $lane_y] == 0} {
    error "floorplan: tuba_interp has no feedthrough pins"
}
set lane_top [expr {round($band_top * $dbu)}]
dict for {lane y} $lane_y {
    if {![dict exists $m6_tracks $y]} {
        error [format "floorplan: lane %s at %.3f um is off the top's M6 tracks" $lane [expr {$y / double($dbu)}]]
    }
    if {$y < round($band_bottom * $dbu) || $y > $lane_top} {
        error [format "floorplan: lane %s at %.3f um is outside the band" $lane [expr {$y / double($dbu)}]]
    }
}
puts [format "floorplan: %d lanes on the tracks of the feedthrough pins, from %.3f to %.3f um" [dict size $lane_y] \
    [expr {[tcl::mathfunc::min {*}[dict values $lane_y]] / double($dbu)}] \
    [expr {[tcl::mathfunc::max {*}[dict values $lane_y]] / double($dbu)}]]

# ------------------------------------------------------------------------------
# Bus stations and repeaters
# ------------------------------------------------------------------------------
# Channel k lies west of u_interp<k>. The top logic region abuts channel 0,
# and the strip's east margin lies beyond u_interp3.
set channels {}
for {set index 0} {$index < 4} {incr index} {
    set east [expr {[[[$block findInst u_interp$index] getBBox] xMin] / double($dbu)}]
    lappend channels [list [expr {$east - $channel + $halo_x}] [expr {$east - $halo_x}]]
}
lappend channels [list [expr {[[[$block findInst u_interp3] getBBox] xMax] / double($dbu) + $halo_x}] $core_width]

# Inverters and reset gates at a station's pins came out of mapping at the
# top level. A cell that feeds only one station, or whose every input comes
# from one station, its glue or the partition pins in its channel, belongs to
# that station.
proc pin_channel {iterm} {
    if {![regexp {^u_interp(\d+)$} [[$iterm getInst] getName] -> index]} {
        return -1
    }
    if {[string match ft_east_out* [[$iterm getMTerm] getName]]} {
        return [expr {$index + 1}]
    }
    return $index
}

proc station_of {inst {depth 0}} {
    set pattern {^g_lane\\?\[(\d+)\\?\]\.u_station\.}
    if {[regexp $pattern [$inst getName] -> index]} {
        return $index
    }
    if {[[$inst getMaster] isBlock]} {
        return -1
    }
    if {$depth == 0} {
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
    if {$depth > 2} {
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
            if {![$other isOutputSignal]} continue
            if {[[[$other getInst] getMaster] isBlock]} {
                set source [expr {$depth > 0 ? [pin_channel $other] : -1}]
            } else {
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

set station_cells {}
foreach inst [$block getInsts] {
    set index [station_of $inst]
    if {$index >= 0} {
        dict set station_cells [$inst getName] $index
    }
}

proc feedthrough_pin {iterm} {
    if {![[[$iterm getInst] getMaster] isBlock] || ![string match ft_* [[$iterm getMTerm] getName]]} {
        return ""
    }
    return [[$iterm getMTerm] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Each lane gets a BUFx12f in every channel that it leaves, which drives the
# half hop to the next copy's feedthrough pin or the run to the west pins,
# and for an eastbound lane also the loads of that channel's station and
# interpolator. A lane that ends in a channel, at its station or at its
# interpolator's scan input, has no repeater there, and the other loads of
# a port's net are left to repair.
set repeater  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set lane_cells {}
set lane_nets  {}
proc add_repeater {channel lane net loads} {
    global repeater lane_cells lane_nets
    set block  [ord::get_db_block]
    set name   ${channel}_[join $lane _]
    set buffer [odb::dbInst_create $block $repeater bus_repeater_$name]
    set hop    [odb::dbNet_create $block bus_hop_$name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hop
    foreach load $loads {
        $load disconnect
        $load connect $hop
    }
    # A net that a port leaves for the half hop must not keep the port's
    # name: the netlist writer prints a net named like a port bit without
    # escaping it, which joins the net to the port in the written netlist.
    if {[llength [$net getBTerms]] == 0 && [$block findBTerm [$net getName]] ne "NULL"} {
        $net rename bus_feed_$name
    }
    dict lappend lane_cells $channel [list $buffer $lane]
    dict set lane_nets [$net getName] $lane
    dict set lane_nets [$hop getName] $lane
    # Repair may size the repeater but leaves the half hop as planned. The
    # repeater itself is not marked, because the timing-driven placer's repair
    # stops on a net that has a marked load (RSZ-3006). The run to the west
    # pins is repaired like the other nets there.
    if {[llength [$hop getBTerms]] == 0} {
        $hop setDoNotTouch 1
    }
}

set tied {}
for {set index 0} {$index < 4} {incr index} {
    set interp [$block findInst u_interp$index]
    foreach iterm [$interp getITerms] {
        if {![regexp {^ft_(east|west)_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> way lane]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "floorplan: u_interp$index [[$iterm getMTerm] getName] is not connected"
        }
        set driver [net_driver $net]
        if {$driver eq "" && [llength [$net getBTerms]] == 0} {
            error "floorplan: u_interp$index [[$iterm getMTerm] getName] is not driven"
        }
        if {$driver ne "" && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            lappend tied $iterm
            continue
        }
        set channel [expr {$way eq "east" ? $index : $index + 1}]
        set loads [list $iterm]
        if {$way eq "east" && [llength [$net getBTerms]] == 0 && !($lane == 211 && $channel > 0)} {
            foreach load [$net getITerms] {
                if {$load eq $iterm || [$load isOutputSignal]} continue
                set inst [$load getInst]
                if {[$inst getName] eq "u_interp$index" ||
                    ([dict exists $station_cells [$inst getName]] && [dict get $station_cells [$inst getName]] == $channel)} {
                    lappend loads $load
                }
            }
        }
        add_repeater $channel [list $way $lane] $net $loads
    }
}

# In channels 1 to 3 the scan_en lane reaches the scan enables of the
# station's flops and clock gate and of the interpolator, about 275 fF, which
# would slow a repeater's edge past the slew limit. Its repeater drives only
# the half hop and one more BUFx12f, which repair makes into a small tree for
# those loads. In channel 3 the half hop from u_interp2 drives it directly.
set scan_trees {}
for {set index 1} {$index < 4} {incr index} {
    set interp [$block findInst u_interp$index]
    set net    [[$interp findITerm scan_en] getNet]
    set source [[$interp findITerm {ft_east_in[211]}] getNet]
    if {![string match bus_hop_* [$source getName]]} {
        set source $net
    }
    set loads  [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [feedthrough_pin $iterm] eq "" &&
              ![string match bus_repeater_* [[$iterm getInst] getName]] ? $iterm : [continue]}}]
    set buffer [odb::dbInst_create $block $repeater bus_repeater_${index}_scan_en_tree]
    set tree   [odb::dbNet_create $block bus_scan_en_tree_$index]
    set held   [$source isDoNotTouch]
    $source setDoNotTouch 0
    [$buffer findITerm A] connect $source
    $source setDoNotTouch $held
    [$buffer findITerm Y] connect $tree
    foreach load $loads {
        $load disconnect
        $load connect $tree
    }
    dict set scan_trees $index $buffer
}

# The scan outputs go on from channel 0 to the west pins.
foreach iterm [[$block findInst u_interp0] getITerms] {
    if {![regexp {^ft_west_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> lane]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        add_repeater 0 [list west $lane] $net [$net getBTerms]
    }
}

puts "floorplan: [dict size $station_cells] station cells, repeaters by channel\
    [dict map {key value} $lane_cells {llength $value}]"

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------
# Synthesis gives the strip one tie cell of each kind. Each tied feedthrough
# input gets a tie of its own in its lane's row, in the channel that the lane
# would come from, so that its net is one straight half hop. The other tied
# pins of a copy share a tie in the channel beside them, and the top logic's
# own tied loads keep the original.
proc add_tie {master name iterms} {
    set block [ord::get_db_block]
    set tie   [odb::dbInst_create $block $master $name]
    set net   [odb::dbNet_create $block ${name}_out]
    foreach output [$tie getITerms] {
        if {[$output isOutputSignal]} {
            $output connect $net
        }
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $net setDoNotTouch 1
    return $tie
}

set pin_ties {}
foreach iterm $tied {
    set master [[[net_driver [$iterm getNet]] getInst] getMaster]
    regexp {^u_interp(\d+)$} [[$iterm getInst] getName] -> index
    regexp {^ft_(east|west)_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> way lane
    set channel [expr {$way eq "east" ? $index : $index + 1}]
    set tie [add_tie $master bus_tie_${index}_${way}_$lane [list $iterm]]
    dict lappend lane_cells $channel [list $tie [list $way $lane]]
}
set originals {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW} && ![string match bus_tie_* [$inst getName]]} {
        lappend originals $inst
    }
}
foreach original $originals {
    set output [lindex [lmap iterm [$original getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net    [$output getNet]
    set shared {}
    foreach iterm [$net getITerms] {
        if {[regexp {^u_interp(\d+)$} [[$iterm getInst] getName] -> index]} {
            dict lappend shared $index $iterm
        }
    }
    dict for {index iterms} $shared {
        set box [[lindex $iterms 0] getBBox]
        set kind [expr {[[$original getMaster] getType] eq "CORE_TIELOW" ? "low" : "high"}]
        set tie  [add_tie [$original getMaster] tie_u_interp${index}_$kind $iterms]
        lappend pin_ties [list $index $tie [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $original
        odb::dbNet_destroy $net
    }
}
puts "floorplan: [llength $tied] tied feedthrough inputs and [llength $pin_ties] partition pin groups with ties of their own"

# Every net on a feedthrough pin is a half hop and is kept as planned, and
# lanes that end in a channel keep their rows there.
for {set index 0} {$index < 4} {incr index} {
    foreach iterm [[$block findInst u_interp$index] getITerms] {
        if {![regexp {^ft_(east|west)_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> way end lane]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 1
        if {![dict exists $lane_nets [$net getName]]} {
            dict set lane_nets [$net getName] [list $way $lane]
        }
    }
}

# ------------------------------------------------------------------------------
# Bus band
# ------------------------------------------------------------------------------
# Repeaters and lane ties stand in two columns in the west part of their
# channel, each in the row of its lane's track, so that each half hop runs
# straight along that track. A row holds two lanes at most. The station cells
# fill the east part, each as near the row of the lane that feeds it as there
# is room, after the scan_en tree's buffer.
proc channel_rows {y_min y_max x_min x_max} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < round($y_min * $dbu) || [$box yMax] > round($y_max * $dbu)} continue
        if {[$box xMax] <= round($x_min * $dbu) || [$box xMin] >= round($x_max * $dbu)} continue
        lappend rows [list [$box yMin] $row]
    }
    return [lsort -integer -index 0 $rows]
}

proc row_at {rows y} {
    foreach entry $rows {
        set box [[lindex $entry 1] getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return [lindex $entry 1]
        }
    }
    return ""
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

set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set columns      2
set column_pitch [expr {([$repeater getWidth] + 2 * round($site_width * $dbu)) / double($dbu)}]
set band_middle  [expr {round(($band_bottom + $band_top) / 2.0 * $dbu)}]
for {set index 0} {$index < 5} {incr index} {
    lassign [lindex $channels $index] west east
    set rows [channel_rows [expr {$interp_y + 1.0}] [expr {$interp_y + 149.0}] $west $east]

    # Lane cells by row, in columns
    set by_row {}
    foreach entry [expr {[dict exists $lane_cells $index] ? [dict get $lane_cells $index] : {}}] {
        lassign $entry inst lane
        set y   [dict get $lane_y $lane]
        set row [row_at $rows $y]
        if {$row eq ""} {
            error "floorplan: channel $index has no row at lane $lane"
        }
        dict lappend by_row [[$row getBBox] yMin] [list $y $inst $row]
    }
    set split [expr {$west + $columns * $column_pitch + $site_width}]
    dict for {row_y entries} $by_row {
        if {[llength $entries] > $columns} {
            error [format "floorplan: the row at %.3f um in channel %d holds %d lanes, for %d repeater columns" \
                [expr {$row_y / double($dbu)}] $index [llength $entries] $columns]
        }
        set column 0
        foreach entry [lsort -integer -index 0 $entries] {
            lassign $entry y inst row
            set x [expr {round(($west + $column * $column_pitch) * $dbu)}]
            if {![place_free $inst $row $x [expr {round($split * $dbu)}]]} {
                error "floorplan: [$inst getName] does not fit its row in channel $index"
            }
            incr column
        }
    }
    if {$index == 4} {
        puts "floorplan: east margin holds [dict size $by_row] rows of lane ties"
        continue
    }

    # The scan_en tree's buffer in the row of its lane
    if {[dict exists $scan_trees $index]} {
        set buffer [dict get $scan_trees $index]
        set y [dict get $lane_y {east 211}]
        set placed 0
        foreach candidate [lsort -command [list row_distance $y] $rows] {
            if {[place_free $buffer [lindex $candidate 1] [expr {round($split * $dbu)}] [expr {round($east * $dbu)}]]} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "floorplan: [$buffer getName] does not fit channel $index"
        }
    }

    # Ties of the partition's other tied pins, beside them
    foreach entry $pin_ties {
        lassign $entry interp tie y
        if {$interp != $index} continue
        set placed 0
        foreach candidate [lsort -command [list row_distance $y] $rows] {
            if {[place_free $tie [lindex $candidate 1] [expr {round($split * $dbu)}] [expr {round($east * $dbu)}]]} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "floorplan: [$tie getName] does not fit channel $index"
        }
    }

    # Station cells near the rows of their lanes: a cell on a lane takes the
    # lane's row, and a cell beside such a cell takes its row. The scan and
    # clock pins do not count, since every flop has them.
    set targets {}
    set others  {}
    dict for {name station} $station_cells {
        if {$station != $index} continue
        set inst [$block findInst $name]
        set nets [lmap iterm [$inst getITerms] {
            expr {[[$iterm getMTerm] getName] ni {SE SI CLK} && [$iterm getNet] ne "NULL" &&
                  [[$iterm getNet] getSigType] eq "SIGNAL" ? [$iterm getNet] : [continue]}}]
        foreach net $nets {
            if {[dict exists $lane_nets [$net getName]]} {
                dict set targets $name [dict get $lane_y [dict get $lane_nets [$net getName]]]
                break
            }
        }
        if {![dict exists $targets $name]} {
            lappend others [list $name $nets]
        }
    }
    foreach entry $others {
        lassign $entry name nets
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set neighbour [[$iterm getInst] getName]
                if {[dict exists $targets $neighbour] && ![dict exists $targets $name]} {
                    dict set targets $name [dict get $targets $neighbour]
                }
            }
        }
    }
    set stations {}
    dict for {name station} $station_cells {
        if {$station != $index} continue
        set target [expr {[dict exists $targets $name] ? [dict get $targets $name] : $band_middle}]
        lappend stations [list $target $name [$block findInst $name]]
    }
    set stations [lsort -integer -index 0 [lsort -index 1 $stations]]
    set in_rows 0
    foreach entry $stations {
        lassign $entry target name inst
        set placed 0
        foreach candidate [lsort -command [list row_distance $target] $rows] {
            if {[place_free $inst [lindex $candidate 1] [expr {round($split * $dbu)}] [expr {round($east * $dbu)}]]} {
                set placed 1
                break
            }
        }
        if {!$placed} {
            error "floorplan: station $index does not fit channel $index"
        }
        set box [$inst getBBox]
        if {$target >= [$box yMin] && $target < [$box yMax]} {
            incr in_rows
        }
    }
    puts "floorplan: channel $index holds [llength $stations] station cells ($in_rows in their lane's row) and\
        [dict size $by_row] rows of lane cells in $columns columns"
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# Top cells have rails on M1 and M2 and upright M5 straps. Above them every
# layer from M6 carries straps over the whole strip: M6 (level) lands on the
# interpolators' M5 pins and the top's M5 straps, M7 (upright) on the M6
# straps and the generator's M6 pins, and M8 and M9 form the mesh that the
# bumps feed. Inside the bus band M6 carries only the lanes and two pairs on
# rows that the lanes keep free. M8 runs across the band, joined only to M7.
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

# Without straps in the band, the interpolators' M5 pins carry the cells
# under it over 56 um. Two pairs on the same lattice inside the band over
# each interpolator cut that to about 16 to 22 um. The pairs are kept off
# the channels and the top logic region by blockages that pdngen steers
# around, and broken the same way where they would cross a feedthrough pin
# or its V5. No lane's track may run under them.
set m6_layer     [[ord::get_db_tech] findLayer M6]
set lane_space   [expr {round($fine_space * $dbu) + [$m6_layer getWidth] / 2}]
set first_middle [expr {$m6_first + $fine_width / 2.0 + $fine_space / 2.0}]
set band_pairs   {}
set breaks       {}
set outside      {}
set die_box      [$block getDieArea]
foreach middle $band_supply_pairs {
    set ground [expr {$m6_first + $strap_pitch * round(($interp_y + $middle - $first_middle) / $strap_pitch)}]
    lappend band_pairs $ground
    set low  [expr {round(($ground - $fine_width / 2.0) * $dbu)}]
    set high [expr {round(($ground + 1.5 * $fine_width + $fine_space) * $dbu)}]
    foreach pin $ft_pins {
        lassign $pin name x0 y0 x1 y1
        if {$y1 + $lane_space <= $low || $y0 - $lane_space >= $high} continue
        lappend breaks [odb::dbObstruction_create $block $m6_layer [expr {$x0 - $lane_space}] $low \
            [expr {$x1 + $lane_space}] $high]
    }
    set x 0
    for {set index 0} {$index < 4} {incr index} {
        set box [[$block findInst u_interp$index] getBBox]
        lappend outside [odb::dbObstruction_create $block $m6_layer $x $low [$box xMin] $high]
        set x [$box xMax]
    }
    lappend outside [odb::dbObstruction_create $block $m6_layer $x $low [$die_box xMax] $high]
}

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
foreach ground $band_pairs {
    add_pdn_stripe -grid core -layer M6 -width $fine_width -spacing $fine_space -pitch $strap_pitch \
        -offset [expr {$ground - $row_height}] -starts_with GROUND -number_of_straps 1
}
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
foreach obstruction [concat $breaks $outside] {
    odb::dbObstruction_destroy $obstruction
}

# Lanes under the band's straps
set clashes {}
foreach net {VSS VDD} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m6_layer} continue
            if {[$sbox yMax] <= round($band_bottom * $dbu) || [$sbox yMin] >= round($band_top * $dbu)} continue
            dict for {lane y} $lane_y {
                if {$y + $lane_space > [$sbox yMin] && $y - $lane_space < [$sbox yMax]} {
                    dict set clashes $lane [format "%s at %.3f um under the %s strap from %.3f to %.3f um" \
                        $lane [expr {$y / double($dbu)}] $net [expr {[$sbox yMin] / double($dbu)}] \
                        [expr {[$sbox yMax] / double($dbu)}]]
                }
            }
        }
    }
}
puts [format "floorplan: band pairs at %s um, broken at %d pins, %d lanes under them" \
    [join [lmap ground $band_pairs {format %.3f/%.3f $ground [expr {$ground + $fine_width + $fine_space}]}] ", "] \
    [llength $breaks] [dict size $clashes]]
if {[dict size $clashes] > 0} {
    foreach clash [lrange [lsort -dictionary [dict values $clashes]] 0 9] {
        puts "    lane $clash"
    }
    error "floorplan: [dict size $clashes] lanes run under the band's supply straps"
}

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
puts [format "floorplan: bus band from %.2f to %.2f um" $band_bottom $band_top]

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
