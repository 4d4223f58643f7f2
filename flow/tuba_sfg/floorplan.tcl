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

# Stations fill the east of their channel row by row from the top of the
# bank row, beside the interpolator's west pins. Repeaters are spread over the
# channel's whole height in its west part, one row apart or more, because a
# hop crosses the next interpolator on M6, the only level layer open over it,
# at its repeater's height. Packed above the bank row with the stations, the
# hops overflowed M6 there and the router took them round the interpolators
# on M2 and M3, 460 um for a 254 um hop. The via stacks that join the M8
# straps to the interpolators' M5 pins close M6 under each strap, so rows
# under a strap stay empty. Every cell is fixed for the placer.
set strap_offset  4.0
set strap_pitch   16.0
set strap_width   1.6
set strap_spacing 1.6
set station_share 0.7

proc under_strap {y_min y_max} {
    global strap_offset strap_pitch strap_width strap_spacing row_height
    set margin 0.2
    set first [expr {$row_height + $strap_offset - $strap_width / 2.0}]
    set k [expr {floor(($y_min - $first) / $strap_pitch)}]
    foreach index [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        set bottom [expr {$first + $index * $strap_pitch}]
        foreach strap [list $bottom [expr {$bottom + $strap_width + $strap_spacing}]] {
            if {$y_max > $strap - $margin && $y_min < $strap + $strap_width + $margin} {
                return 1
            }
        }
    }
    return 0
}

# Places an instance at the first free site of a row, and returns 1 if it fits.
proc place_in_row {inst entry left right taken_name cursor_name} {
    upvar $taken_name taken $cursor_name cursor
    set site [expr {round($::site_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign $entry y row
    set origin [[$row getBBox] xMin]
    set limit  [expr {min($right, [[$row getBBox] xMax])}]
    set x [expr {$origin + ((max($left, $origin) - $origin + $site - 1) / $site) * $site}]
    if {[dict exists $cursor $y]} {
        set x [dict get $cursor $y]
    }
    set width [[$inst getMaster] getWidth]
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
            dict set cursor $y [expr {$x + $width}]
            return 1
        }
        set x [expr {$origin + (($clash - $origin + $site - 1) / $site) * $site}]
    }
    return 0
}

# With spread set, the instances are dealt over the rows evenly; otherwise
# each goes to the lowest row with room.
proc fill_channel {insts x_min x_max y_min y_max spread} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set left  [expr {round($x_min * $dbu)}]
    set right [expr {round($x_max * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_min * $dbu || [$box yMax] > $y_max * $dbu} continue
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        if {[under_strap [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]} continue
        lappend rows [list [$box yMin] $row]
    }
    set rows [lsort -integer -index 0 $rows]
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set cursor {}
    set count [llength $insts]
    set index 0
    foreach inst $insts {
        set first [expr {$spread ? int($index * [llength $rows] / double($count)) : 0}]
        set placed 0
        for {set row $first} {$row < [llength $rows] && !$placed} {incr row} {
            set placed [place_in_row $inst [lindex $rows $row] $left $right taken cursor]
        }
        if {!$placed} {
            error "floorplan: [expr {$count - $index}] cells do not fit the channel at $x_min um"
        }
        incr index
    }
}

set band_bottom [expr {$interp_y + 86.0}]
set band_top    [expr {$interp_y + 149.0}]
for {set index 0} {$index < 4} {incr index} {
    set stations {}
    foreach inst [$block getInsts] {
        if {[station_of $inst] == $index} {
            lappend stations [list [$inst getName] $inst]
        }
    }
    set stations [lmap member [lsort -index 0 $stations] {lindex $member 1}]
    set buffers {}
    if {[dict exists $repeaters $index]} {
        set buffers [lsort -command {apply {{a b} {
            expr {[scan [$a getName] bus_repeater_%d] - [scan [$b getName] bus_repeater_%d]}
        }}} [dict get $repeaters $index]]
    }
    lassign [lindex $channels $index] west east
    set split [expr {$east - ($east - $west) * $station_share}]
    fill_channel $stations $split $east $band_bottom $band_top 0
    fill_channel $buffers $west $split [expr {$interp_y + 1.0}] $band_top 1
    puts "floorplan: channel $index holds [llength $stations] station cells and [llength $buffers] repeaters"
}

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
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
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
