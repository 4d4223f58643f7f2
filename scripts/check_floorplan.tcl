# ==============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ==============================================================================

set level $::env(LEVEL)
set failures 0

proc verdict {name problems {note ""}} {
    global failures
    if {[llength $problems] == 0} {
        puts "floorplan $name: PASS $note"
        return
    }
    incr failures
    puts "floorplan $name: FAIL ([llength $problems]) $note"
    foreach problem [lrange $problems 0 19] {
        puts "    $problem"
    }
}

proc stop {message} {
    puts "floorplan FAIL: $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database ""
    foreach stage {3_place 3_global 2_floorplan} {
        if {[file exists build/$level/$stage.odb]} {
            set database build/$level/$stage.odb
            break
        }
    }
}
set limits signoff/$level.limits.toml
if {![file readable $limits]} {
    stop "no limits file $limits"
}
source flow/$level/setup.tcl
source flow/lib/platform.tcl

# A session that has a design loaded already checks that design.
if {[ord::get_db_block] eq "NULL"} {
    if {$database eq "" || ![file readable $database]} {
        stop "no database for $level"
    }
    read_db $database
}
set block [ord::get_db_block]

# Global placement is not legal yet. Keep-outs are judged on a legalized copy,
# which is not saved.
if {[string match *3_global* $database]} {
    detailed_placement -max_displacement $max_displacement
}
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
puts "floorplan: $level from $database"

proc um {value} {
    return [expr {$value * $::scale}]
}

proc limit {section key} {
    set handle [open $::limits]
    set current ""
    set found ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*\[(\S+)\]} $line -> current]} continue
        if {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"?(\[^\"#\\s\]+)" $line -> found]} break
    }
    close $handle
    if {$found eq ""} {
        stop "$::limits has no $section.$key"
    }
    return $found
}

# ------------------------------------------------------------------------------
# Die and utilization
# ------------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set problems {}
if {abs([um [$die dx]] - $core_width) > 0.5 || abs([um [$die dy]] - $core_height) > 0.5} {
    lappend problems [format "die %.2f x %.2f um, planned %.1f x %.1f" [um [$die dx]] [um [$die dy]] $core_width $core_height]
}
verdict die $problems

# Taps are left out; the band is wider once placement has added buffers.
set cell_area  0.0
set macro_area 0.0
set counts     {L 0 R 0 SL 0}
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
}
set percent [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set upper   [expr {$target_util + ([string match *floorplan* $database] ? 3 : 6)}]
set problems {}
if {$percent < $target_util - 3 || $percent > $upper} {
    lappend problems [format "%.1f%% outside %d to %d" $percent [expr {$target_util - 3}] $upper]
}
verdict utilization $problems [format "(%.1f%%, target %d)" $percent $target_util]

set slvt [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]
set problems {}
if {$slvt > 25.0} {
    lappend problems [format "SLVT is %.1f%% of %d cells" $slvt $cells]
}
verdict "vt mix" $problems [format "(SLVT %.1f%%, LVT %d, RVT %d)" $slvt [dict get $counts L] [dict get $counts R]]

# ------------------------------------------------------------------------------
# Macros: keep-outs, orientation and pin channels
# ------------------------------------------------------------------------------
lassign $macro_halo halo_x halo_y
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set problems {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[um [$box xMin]] < [um [$keep xMax]] + $halo_x && [um [$box xMax]] > [um [$keep xMin]] - $halo_x &&
            [um [$box yMin]] < [um [$keep yMax]] + $halo_y && [um [$box yMax]] > [um [$keep yMin]] - $halo_y} {
            lappend problems "[$inst getName] in the keep-out of [$macro getName]"
            break
        }
    }
}
verdict keep-outs $problems

# The signal pins of a macro must face a channel of pin_channel or more, up to
# the next macro or the core edge.
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set west 0
    set east 0
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
            incr west
        } else {
            incr east
        }
    }
    set side [expr {$west >= $east ? "west" : "east"}]
    if {$side eq "west"} {
        set gap [expr {[$box xMin] - [$core xMin]}]
    } else {
        set gap [expr {[$core xMax] - [$box xMax]}]
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
        if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
            set gap [expr {min($gap, [$box xMin] - [$other_box xMax])}]
        }
        if {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {min($gap, [$other_box xMin] - [$box xMax])}]
        }
    }
    if {[um $gap] < $pin_channel} {
        lappend problems [format "%s (%s) faces %s with %.2f um free" [$macro getName] [$macro getOrient] $side [um $gap]]
    }
}
verdict "macro pins" $problems "([llength $macros] macros)"

# ------------------------------------------------------------------------------
# Ports: sides and layers
# ------------------------------------------------------------------------------
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set top_layer   [limit routing top_layer]
set top_supply  [limit routing top_supply_layer]
set problems {}
if {$top_layer ne $top_routing_layer} {
    lappend problems "flow routes to $top_routing_layer, the limits allow $top_layer"
}
if {$top_supply ne $top_supply_layer} {
    lappend problems "flow grid ends on $top_supply_layer, the limits allow $top_supply"
}
set highest [lsearch $layer_order $top_layer]
set highest_supply [lsearch $layer_order $top_supply]
set inside {}

foreach port [$block getBTerms] {
    set name [$port getName]
    set supply [expr {[$port getSigType] in {POWER GROUND}}]
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $layer_order $layer] > ($supply ? $highest_supply : $highest)} {
                lappend problems "$name on $layer"
            }
            if {$supply} continue
            set edges {}
            if {[$box xMin] <= [$die xMin]} { lappend edges left }
            if {[$box xMax] >= [$die xMax]} { lappend edges right }
            if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
            if {[$box yMax] >= [$die yMax]} { lappend edges top }
            foreach {pattern side} $pin_sides {
                if {[string match $pattern $name]} break
            }
            if {$side eq "inside"} {
                if {[llength $edges] || $layer ne $top_routing_layer} {
                    lappend problems "$name is on $layer at [expr {[llength $edges] ? $edges : {no edge}}], planned inside on $top_routing_layer"
                }
                dict set inside $name [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                    [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
            } elseif {$side ni $edges} {
                lappend problems "$name is on [expr {[llength $edges] ? $edges : {no edge}}], planned $side"
            }
        }
    }
    if {[llength [$port getBPins]] == 0 && !$supply} {
        lappend problems "$name is not placed"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            if {[lsearch $layer_order [[$box getTechLayer] getName]] > $highest_supply} {
                lappend problems "[$net getName] has a strap on [[$box getTechLayer] getName]"
                break
            }
        }
    }
}
verdict "ports and layers" $problems "(signals to $top_layer, supplies to $top_supply)"

# ------------------------------------------------------------------------------
# Feedthroughs
# ------------------------------------------------------------------------------
# Every lane has its two pins under one M6 track of the bus band, above the
# bank row and clear of the rows of the band's straps, in lane order and
# spread evenly with gaps of two or three tracks. Eastbound lanes enter at
# the west column and westbound lanes at the east one. A column is the M5
# tracks that its pins share, and a pin alone on its track is outside its
# column. Lanes closer than two M6 tracks must use different M5 tracks. Each
# repeater stands between the columns in its lane's row, fixed, and repair
# may not touch it or its nets.
if {[dict size $inside] > 0} {
    set problems {}
    set pin_layer [[ord::get_db_tech] findLayer $top_routing_layer]
    set lanes {}
    set columns {west {} east {}}
    dict for {name pin} $inside {
        if {![regexp {^ft_(east|west)_(in|out)\[(\d+)\]$} $name -> direction end index]} {
            lappend problems "$name is inside the outline but is no feedthrough"
            continue
        }
        set lane [expr {($direction eq "west") * 1000 + $index}]
        dict set lanes $lane $end $name
        set column [expr {($direction eq "east") == ($end eq "in") ? "west" : "east"}]
        dict set lanes $lane column_$end $column
        dict lappend columns $column [lindex $pin 0]
    }

    # Column tracks
    set tracks {}
    foreach column {west east} {
        set counts {}
        foreach x [dict get $columns $column] {
            dict incr counts $x
        }
        set shared [lsort -integer [dict keys [dict filter $counts script {x count} {expr {$count > 1}}]]]
        if {[llength $shared] == 0} {
            lappend problems "the $column column has no track that two pins share"
            set shared {0}
        }
        dict set tracks $column $shared
        if {[lindex $shared end] - [lindex $shared 0] > 3 * [$pin_layer getPitch]} {
            lappend problems [format "the %s column is %.3f um wide" $column [um [expr {[lindex $shared end] - [lindex $shared 0]}]]]
        }
    }
    set west_edge [lindex [dict get $tracks west] end]
    set east_edge [lindex [dict get $tracks east] 0]
    if {$west_edge >= $east_edge} {
        lappend problems "the west column is not west of the east column"
    }
    set centre [expr {([lindex [dict get $tracks west] 0] + [lindex [dict get $tracks east] end]) / 2.0}]
    if {abs([um $centre] - $core_width / 2) > 0.1 * $core_width} {
        lappend problems [format "the pin strip is centred at %.3f um, not near the middle" [um $centre]]
    }

    # Straps
    set strip_west [expr {[lindex [dict get $tracks west] 0] - round($feed_clearance / $scale)}]
    set strip_east [expr {[lindex [dict get $tracks east] end] + round($feed_clearance / $scale)}]
    set ys [lmap pin [dict values $inside] {lindex $pin 1}]
    set strip_bottom [tcl::mathfunc::min {*}$ys]
    set strip_top    [tcl::mathfunc::max {*}$ys]
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $pin_layer} continue
                if {[$box xMax] > $strip_west && [$box xMin] < $strip_east &&
                    [$box yMax] > $strip_bottom && [$box yMin] < $strip_top} {
                    lappend problems [format "a %s strap of %s at %.3f um crosses the pin strip" \
                        $top_routing_layer [$net getName] [um [$box xMin]]]
                }
            }
        }
    }

    # Routing blockage over the strip
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $pin_layer} continue
        if {[$box xMax] <= $west_edge || [$box xMin] >= $east_edge} continue
        lappend blocked [list [$box yMin] [$box yMax]]
    }
    if {[llength $blocked] == 0 || [tcl::mathfunc::min {*}[lmap span $blocked {lindex $span 0}]] > $strip_bottom ||
        [tcl::mathfunc::max {*}[lmap span $blocked {lindex $span 1}]] < $strip_top} {
        lappend problems "no $top_routing_layer routing blockage spans the pin strip"
    }

    # Over the lanes' rows the partition's own M5 is blocked over the whole
    # width, so that the abstract can leave those rows open: every M5 track
    # outside the strip lies under a blockage or a supply strap that spans
    # them.
    set covers {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $pin_layer} continue
        if {[$box yMin] > $strip_bottom || [$box yMax] < $strip_top} continue
        lappend covers [list [$box xMin] [$box xMax]]
    }
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $pin_layer} continue
                if {[$box yMin] > $strip_bottom || [$box yMax] < $strip_top} continue
                lappend covers [list [$box xMin] [$box xMax]]
            }
        }
    }
    set open_tracks {}
    foreach x [[$block findTrackGrid $pin_layer] getGridX] {
        if {$x >= $strip_west && $x <= $strip_east} continue
        set covered 0
        foreach cover $covers {
            if {$x >= [lindex $cover 0] && $x <= [lindex $cover 1]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend open_tracks [format %.3f [um $x]]
        }
    }
    if {[llength $open_tracks] > 0} {
        lappend problems [format "%d %s tracks outside the pin strip are open over the lanes' rows, first at %s um" \
            [llength $open_tracks] $top_routing_layer [lindex $open_tracks 0]]
    }

    # Lane rows: above the bank row and its halo, in the band, clear of the
    # rows of the band's straps. A run is a stretch of adjoining lane rows.
    lassign [lmap value $bus_band {expr {round($value / $scale)}}] band_bottom band_top
    set strap_rows [lmap value $band_strap_rows {expr {round($value / $scale)}}]
    set row_pitch  [expr {round($row_height / $scale)}]
    set bank_top 0
    foreach macro $macros {
        set bank_top [expr {max($bank_top, [[$macro getBBox] yMax] + round($halo_y / $scale))}]
    }
    proc lane_run {y} {
        global core row_pitch bank_top band_bottom band_top strap_rows
        set bottom [expr {[$core yMin] + ($y - [$core yMin]) / $row_pitch * $row_pitch}]
        set top    [expr {$bottom + $row_pitch}]
        if {$bottom < max($bank_top, $band_bottom) || $top > $band_top} {
            return outside
        }
        set run 0
        foreach {low high} $strap_rows {
            if {$top > $low && $bottom < $high} {
                return strap
            }
            if {$bottom >= $high} {
                incr run
            }
        }
        return $run
    }
    set m6 [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
    set m6_origin [lindex [$m6 getGridPatternY 0] 0]
    set m6_pitch  [lindex [$m6 getGridPatternY 0] 2]
    set run_tracks {}
    foreach y [$m6 getGridY] {
        set run [lane_run $y]
        if {[string is integer $run]} {
            dict incr run_tracks $run
        }
    }
    set placed {}
    set previous {}
    foreach lane [lsort -integer [dict keys $lanes]] {
        set entry [dict get $lanes $lane]
        if {![dict exists $entry in] || ![dict exists $entry out]} {
            lappend problems "lane $lane has only one pin inside the outline"
            continue
        }
        set input  [dict get $entry in]
        set output [dict get $entry out]
        foreach end {in out} {
            set name [dict get $entry $end]
            set x [lindex [dict get $inside $name] 0]
            if {$x ni [dict get $tracks [dict get $entry column_$end]]} {
                lappend problems [format "%s at x %.3f um is outside the %s column" $name [um $x] [dict get $entry column_$end]]
            }
        }
        set y [lindex [dict get $inside $input] 1]
        if {$y != [lindex [dict get $inside $output] 1]} {
            lappend problems "$input and $output are not on one track"
        }
        if {($y - $m6_origin) % $m6_pitch} {
            lappend problems [format "%s at y %.3f um is off the M6 tracks" $input [um $y]]
        }
        set run [lane_run $y]
        if {$run eq "strap"} {
            lappend problems [format "%s at y %.3f um is in the rows of a band strap" $input [um $y]]
        } elseif {$run eq "outside"} {
            lappend problems [format "%s at y %.3f um is outside the band above the bank row" $input [um $y]]
        } else {
            lappend placed [list $y $run $input]
        }
        if {$previous ne ""} {
            lassign $previous previous_y previous_x previous_name
            if {$y <= $previous_y} {
                lappend problems "$input is not above $previous_name"
            } elseif {$y - $previous_y < 2 * $m6_pitch && [lindex [dict get $inside $input] 0] == $previous_x} {
                lappend problems "$input and $previous_name share an M5 track less than two M6 tracks apart"
            }
        }
        set previous [list $y [lindex [dict get $inside $input] 0] $input]

        # Repeater
        set port  [$block findBTerm $input]
        set loads [[$port getNet] getITerms]
        if {[llength $loads] != 1} {
            lappend problems "$input has [llength $loads] loads, not one repeater"
            continue
        }
        set repeater [[lindex $loads 0] getInst]
        set box [$repeater getBBox]
        if {[$box xMin] < $west_edge || [$box xMax] > $east_edge || $y < [$box yMin] || $y >= [$box yMax]} {
            lappend problems "[$repeater getName] is not between the pins of $input"
        }
        if {[$repeater getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "[$repeater getName] is [$repeater getPlacementStatus], not fixed"
        }
        set output_net [[$block findBTerm $output] getNet]
        if {![$repeater isDoNotTouch] || ![[$port getNet] isDoNotTouch] || ![$output_net isDoNotTouch]} {
            lappend problems "[$repeater getName] or its nets may be touched by repair"
        }
        if {[[$repeater findITerm Y] getNet] ne $output_net} {
            lappend problems "[$repeater getName] does not drive $output"
        }
    }

    # Gaps of two or three tracks within a run, never two of two in
    # succession, and two lanes at most in one row
    set short_gaps 0
    set last_gap   0
    set row_lanes  {}
    set run_lanes  {}
    set previous   {}
    foreach current $placed {
        lassign $current y run name
        dict incr run_lanes $run
        set row [expr {($y - [$core yMin]) / $row_pitch}]
        dict incr row_lanes $row
        if {[dict get $row_lanes $row] == 3} {
            lappend problems [format "%s is the third lane in the row at %.3f um" $name \
                [um [expr {[$core yMin] + $row * $row_pitch}]]]
        }
        if {$previous ne "" && [lindex $previous 1] == $run} {
            set gap [expr {($y - [lindex $previous 0]) / $m6_pitch}]
            if {$gap != 2 && $gap != 3} {
                lappend problems "$name is $gap M6 tracks above [lindex $previous 2]"
            }
            if {$gap == 2} {
                incr short_gaps
                if {$last_gap == 2} {
                    lappend problems "$name follows two gaps of two M6 tracks in succession"
                }
            }
            set last_gap $gap
        } else {
            set last_gap 0
        }
        set previous $current
    }

    # Lanes in each run in proportion to its tracks, three tracks apart
    # wherever the band has room
    set lane_count [llength $placed]
    set all_tracks [tcl::mathop::+ {*}[dict values $run_tracks]]
    set needed [expr {max(0, 3 * $lane_count - 2 * [dict size $run_tracks] - $all_tracks)}]
    if {$short_gaps > $needed} {
        lappend problems "$short_gaps gaps of two M6 tracks where the band's $all_tracks tracks need $needed"
    }
    dict for {run tracks} $run_tracks {
        set share [expr {double($lane_count) * $tracks / $all_tracks}]
        set count [expr {[dict exists $run_lanes $run] ? [dict get $run_lanes $run] : 0}]
        if {abs($count - $share) >= 1.0} {
            lappend problems [format "lane run %d holds %d lanes on %d tracks, for an even share of %.1f" \
                $run $count $tracks $share]
        }
    }
    verdict feedthroughs $problems [format "(%d lanes, %s on %s tracks, %d gaps of two, columns at %.3f and %.3f um)" \
        [dict size $lanes] [join [lmap run [lsort -integer [dict keys $run_tracks]] {
            expr {[dict exists $run_lanes $run] ? [dict get $run_lanes $run] : 0}}] /] \
        [join [lmap run [lsort -integer [dict keys $run_tracks]] {dict get $run_tracks $run}] /] \
        $short_gaps [um $west_edge] [um $east_edge]]
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set plain {}
set scan  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend plain [$inst getName]
    } elseif {[string match SDF* $master]} {
        dict set scan [$inst getName] 0
    }
}
set problems [lmap name $plain { string cat "$name is not a scan flop" }]

# A chain is followed from its scan_in port through each flop's SI and QN to
# its scan_out port. Repair can put buffers or inverter pairs on a link, so
# the next SI is searched through up to 40 of them, as on a scan_out wire
# across the strip.
proc next_flop {net finish} {
    set front [list $net]
    for {set depth 0} {$depth <= 40} {incr depth} {
        set next {}
        foreach candidate $front {
            if {$finish ne "NULL" && [$finish getNet] eq $candidate} {
                return [list port $candidate]
            }
            foreach iterm [$candidate getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    set output [output_net $inst]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                }
            }
        }
        set front $next
    }
    return {none {}}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set stitched 0
foreach chain $scan_chains {
    set start  [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
        lappend problems "no port scan_in\[$chain\]"
        continue
    }
    set finish [$block findBTerm "scan_out\[$chain\]"]
    set net [$start getNet]
    set length 0
    set ended 0
    for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
        lassign [next_flop $net $finish] kind found
        if {$kind eq "port"} {
            set ended 1
            break
        }
        if {$kind ne "flop"} {
            break
        }
        if {[dict exists $scan [$found getName]] && [dict get $scan [$found getName]]} {
            lappend problems "chain $chain passes [$found getName] twice"
            break
        }
        dict set scan [$found getName] 1
        incr length
        set net [[$found findITerm QN] getNet]
    }
    if {$length > 0} {
        set stitched 1
        if {!$ended} {
            lappend problems "chain $chain stops after $length flops short of scan_out\[$chain\]"
        }
        puts "floorplan: chain $chain has $length flops"
    }
}
if {$stitched} {
    dict for {name used} $scan {
        if {!$used} {
            lappend problems "$name is on no chain"
        }
    }
}
verdict scan $problems [expr {$stitched ? "([llength $scan_chains] chains, [dict size $scan] scan flops)" : "([dict size $scan] scan flops, chains not stitched yet)"}]

if {$failures} {
    puts "floorplan: $failures failed"
    exit 1
}
puts "floorplan: all passed"
