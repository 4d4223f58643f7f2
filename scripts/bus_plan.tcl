# ==============================================================================
# bus_plan.tcl : placed and routed top against the bus plan
# ==============================================================================

set database [expr {[info exists ::env(BUS_DB)] ? $::env(BUS_DB) : "build/tuba_sfg/final.odb"}]
set problems {}

# Lanes of each bus in the feedthrough, with the station registers that each
# station holds and the repeaters that each channel holds, from the
# specification's lane and channel tables. A dash marks a bus without station
# registers. The status bits pass west one station a cycle, so station k
# holds one status register for itself and each station east of it. The
# scan_en lane has one more BUFx12f in channels 1 to 3, for its tree.
set buses {
    tw       {east 0   140 {141 141 141 141} {141 141 141 0}}
    dr       {east 141 173 {33 33 33 33}     {33 33 33 0}}
    icfg     {east 174 209 {36 36 36 36}     {36 36 36 0}}
    rst      {east 210 210 {1 1 1 1}         {1 1 1 0}}
    scan_en  {east 211 211 {- - - -}         {1 2 2 1}}
    scan_in  {east 212 217 {- - - -}         {6 4 2 0}}
    ist      {west 0   2   {4 3 2 1}         {0 3 2 1}}
    scan_out {west 3   8   {- - - -}         {6 6 4 2}}
}

# Bus band over the interpolators and the longest route of a half hop
# against the span of its pins
set band        {90.18 139.86}
set hop_detour  1.1
set hop_slack   10.0

proc fail {message} {
    puts "bus_plan FAIL: $message"
    exit 1
}

# A session that has a design loaded already checks that design.
if {[ord::get_db_block] eq "NULL"} {
    if {![file readable $database]} {
        fail "no database $database"
    }
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]

proc lane_bus {way lane} {
    dict for {bus plan} $::buses {
        lassign $plan bus_way first last
        if {$bus_way eq $way && $lane >= $first && $lane <= $last} {
            return $bus
        }
    }
    return other
}

# ------------------------------------------------------------------------------
# Partitions and channels
# ------------------------------------------------------------------------------
set outlines      {}
set interpolators {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set outlines [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[regexp {^u_interp(\d+)$} [$inst getName] -> index]} {
        dict set interpolators $index [dict get $outlines [$inst getName]]
    }
}
set count [dict size $interpolators]
if {$count != 4} {
    fail "$database has $count interpolators"
}

# Channel k runs from the partition west of u_interp<k> to u_interp<k>. West
# of u_interp0 lies the top logic region, so channel 0 is given the width of
# channel 1.
set channels {}
set width [expr {[lindex [dict get $interpolators 1] 0] - [lindex [dict get $interpolators 0] 2]}]
for {set k 0} {$k < $count} {incr k} {
    set east [lindex [dict get $interpolators $k] 0]
    set west [expr {$k == 0 ? $east - $width : [lindex [dict get $interpolators [expr {$k - 1}]] 2]}]
    lappend channels [list $west $east]
}

proc channel_of {inst} {
    set box [$inst getBBox]
    set k 0
    foreach span $::channels {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
            return $k
        }
        incr k
    }
    return -1
}

proc inside {box outline} {
    lassign $outline x0 y0 x1 y1
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Feedthrough pins: each lane's track is the height of its pins, the same in
# every copy.
proc feedthrough {iterm} {
    if {![regexp {^u_interp(\d+)$} [[$iterm getInst] getName] -> k]} {
        return ""
    }
    if {![regexp {^ft_(east|west)_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> way end lane]} {
        return ""
    }
    return [list $k $way $end $lane]
}

set tracks {}
foreach k [dict keys $interpolators] {
    foreach iterm [[$block findInst u_interp$k] getITerms] {
        set pin [feedthrough $iterm]
        if {$pin eq ""} continue
        lassign $pin k way end lane
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[dict exists $tracks "$way $lane"] && [dict get $tracks "$way $lane"] != $y} {
            lappend problems [format "u_interp%d ft_%s_%s\[%d\] is off its lane's track at %.3f um" \
                $k $way $end $lane [expr {$y * $scale}]]
        }
        dict set tracks "$way $lane" $y
    }
}
if {[dict size $tracks] == 0} {
    fail "the interpolators of $database have no feedthrough pins"
}

# ------------------------------------------------------------------------------
# Station registers
# ------------------------------------------------------------------------------
proc station_register {inst} {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        return ""
    }
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_station\.([a-z]+)} [$inst getName] -> k field]} {
        return ""
    }
    if {$field ni {tw dr icfg status inst}} {
        return [list $k other]
    }
    set bus [dict get {tw tw dr dr icfg icfg status ist inst rst} $field]
    return [list $k $bus]
}

set stations {}
foreach inst [$block getInsts] {
    set found [station_register $inst]
    if {$found eq ""} continue
    lassign $found k bus
    dict incr stations "$bus $k"
    set channel [channel_of $inst]
    if {$channel != $k} {
        lassign [$inst getLocation] x y
        lappend problems [format "station register %s is at x %.1f um, outside channel %d" [$inst getName] [expr {$x * $scale}] $k]
    }
}

# ------------------------------------------------------------------------------
# Repeaters
# ------------------------------------------------------------------------------
# A repeater's lane is that of the pin that it drives: the feedthrough input
# of the copy east of its channel for an eastbound lane, of the copy west of
# it for a westbound one. A repeater that drives none (the runs from channel
# 0 to the west pins, and the scan_en trees) takes the lane of the net that
# feeds it. It must stand in that channel and in its lane's row, and the
# net that feeds it must come from the same lane of the copy before.
proc driven_lane {buffer} {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        set pin [feedthrough $iterm]
        if {$pin ne "" && [lindex $pin 2] eq "in"} {
            lassign $pin k way end lane
            return [list [expr {$way eq "east" ? $k : $k + 1}] $way $lane]
        }
    }
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        set pin [feedthrough $iterm]
        if {$pin eq ""} continue
        lassign $pin k way end lane
        set east [expr {$way eq "east"}]
        if {$end eq "in"} {
            return [list [expr {$east ? $k : $k + 1}] $way $lane]
        }
        return [list [expr {$east ? $k + 1 : $k}] $way $lane]
    }
    return ""
}

# The lane whose track a net must keep over an interpolator
proc net_track {net} {
    foreach iterm [$net getITerms] {
        set pin [feedthrough $iterm]
        if {$pin ne ""} {
            return [dict get $::tracks "[lindex $pin 1] [lindex $pin 3]"]
        }
    }
    return ""
}

set repeaters {}
set hop_nets  {}
foreach inst [$block getInsts] {
    if {![string match bus_repeater_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set lane [driven_lane $inst]
    if {$lane eq ""} {
        dict incr repeaters "other [channel_of $inst]"
        lappend problems "[$inst getName] drives no feedthrough input and no scan output"
        continue
    }
    lassign $lane channel way index
    set bus [lane_bus $way $index]
    dict incr repeaters "$bus $channel"
    if {[channel_of $inst] != $channel} {
        lappend problems [format "%s (%s lane %d) is at x %.1f um, outside channel %d" \
            [$inst getName] $way $index [expr {$x * $scale}] $channel]
    }
    set box [$inst getBBox]
    set track [dict get $tracks "$way $index"]
    if {$track < [$box yMin] || $track >= [$box yMax]} {
        lappend problems [format "%s (%s lane %d) is at y %.2f um, off the row of its track at %.3f um" \
            [$inst getName] $way $index [expr {$y * $scale}] [expr {$track * $scale}]]
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        set pin [feedthrough $iterm]
        if {$pin ne "" && ([lindex $pin 1] ne $way || [lindex $pin 3] != $index)} {
            lappend problems "[$inst getName] ($way lane $index) is fed from u_interp[lindex $pin 0]\
                ft_[lindex $pin 1]_[lindex $pin 2]\[[lindex $pin 3]\]"
        }
    }
}
if {[dict size $repeaters] == 0} {
    fail "$database has no bus repeaters"
}

# Every net on a feedthrough pin is a half hop, or a tie of an unused input.
# The other nets of the repeaters (from the top logic to channel 0, to the
# west pins and the scan_en trees) run in the channels and are left to
# repair.
set copies     {}
set net_copies {}
foreach k [dict keys $interpolators] {
    foreach iterm [[$block findInst u_interp$k] getITerms] {
        set pin [feedthrough $iterm]
        if {$pin eq "" || [$iterm getNet] eq "NULL"} continue
        lassign $pin k way end lane
        set net [$iterm getNet]
        if {[llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
                set tied 1
            }
        }
        if {$tied} {
            dict incr copies "$k tied"
            dict set hop_nets [$net getName] tie
        } else {
            dict incr copies "$k $end"
            dict set hop_nets [$net getName] [lane_bus $way $lane]
        }
        dict lappend net_copies [$net getName] $k
    }
}

# ------------------------------------------------------------------------------
# Feedthroughs of the top
# ------------------------------------------------------------------------------
# No cell and no port of the top may lie inside a partition.
set inside_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? [$iterm getNet] : [continue]}}]
    if {[llength $nets] == 0} continue
    dict for {name outline} $outlines {
        if {[inside [$inst getBBox] $outline]} {
            incr inside_count
            lappend problems "[$inst getName] lies inside $name, on [llength $nets] signal nets"
        }
    }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        dict for {name outline} $outlines {
            if {[inside [$pin getBBox] $outline]} {
                incr inside_count
                lappend problems "port [$port getName] lies inside $name"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Half hops net by net
# ------------------------------------------------------------------------------
# Each half hop is read from its wires, or from its global-route guides on a
# database that is not routed yet. Over an interpolator it may use M6 inside
# the band, straight along its lane's track, or M7, and M1 to M5 only in the
# channels and the top logic region. Its route may be at most hop_detour
# times the span of its pins, plus hop_slack.
proc add_length {bus region layer length} {
    set key [list $bus $region $layer]
    dict set ::lengths {*}$key [expr {[dict exists $::lengths {*}$key] ? [dict get $::lengths {*}$key] + $length : $length}]
}

proc hop_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set segment [$shape cget -shape]
                if {[$segment isVia]} continue
                lappend shapes [list [[$segment getTechLayer] getName] [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]]
            }
        }
        return [list wire $shapes]
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend shapes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [expr {[llength $shapes] ? "guide" : "none"}] $shapes]
}


set lengths  {}
set sources  {}
set worst    {0 ""}
set bent     0
set detours  {}
foreach name [lsort -dictionary [dict keys $hop_nets]] {
    set bus [dict get $hop_nets $name]
    set net [$block findNet $name]
    set track [net_track $net]
    lassign [hop_shapes $net] source shapes
    dict incr sources $source
    if {$source eq "none"} continue
    set routed 0.0
    set over_bad {}
    set off_track {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        set along [expr {max($x1 - $x0, $y1 - $y0)}]
        set routed [expr {$routed + $along * $scale}]
        set rest $along
        dict for {k outline} $interpolators {
            lassign $outline ix0 iy0 ix1 iy1
            set dx [expr {min($ix1, $x1) - max($ix0, $x0)}]
            if {$dx * $scale <= 1.0} continue
            set over_y [expr {min($iy1, $y1) - max($iy0, $y0)}]
            set over [expr {$x1 - $x0 >= $y1 - $y0 ? $dx : max($over_y, 0)}]
            if {$over_y > 0} {
                add_length $bus $k $layer [expr {$over * $scale}]
                set rest [expr {$rest - $over}]
            }
            set in_band [expr {$y0 * $scale >= [lindex $band 0] - 0.5 && $y1 * $scale <= [lindex $band 1] + 0.5}]
            if {$layer in {M1 M2 M3 M4 M5} || ($layer eq "M6" && !$in_band)} {
                dict set over_bad "$layer u_interp$k" 1
            }
            # A guide holds its track if the track lies in it, a wire if it
            # lies on the track.
            if {$layer eq "M6" && $track ne "" && $x1 - $x0 > $y1 - $y0 &&
                ($source eq "guide" ? $track < $y0 || $track > $y1 : abs(($y0 + $y1) / 2 - $track) > 1)} {
                dict set off_track "u_interp$k" 1
            }
        }
        add_length $bus elsewhere $layer [expr {$rest * $scale}]
    }
    foreach item [dict keys $over_bad] {
        lappend problems "$name ($bus) runs on $item outside the band"
    }
    if {[dict size $off_track] > 0} {
        incr bent
        lappend problems [format "%s (%s) leaves its track at %.3f um over %s" $name $bus [expr {$track * $scale}] \
            [join [dict keys $off_track] ", "]]
    }

    # Span of the pins
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) * $scale}]
    if {$routed > $hop_detour * $span + $hop_slack} {
        lappend problems [format "%s (%s) runs %.0f um for a span of %.0f um" $name $bus $routed $span]
    }
    if {[dict exists $net_copies $name]} {
        foreach k [lsort -unique [dict get $net_copies $name]] {
            if {![dict exists $detours $k] || $routed - $span > [lindex [dict get $detours $k] 0]} {
                dict set detours $k [list [expr {$routed - $span}] [format "%s %.0f um for %.0f um" $name $routed $span]]
            }
        }
    }
    if {$routed - $span > [lindex $worst 0]} {
        set worst [list [expr {$routed - $span}] [format "%s %.0f um for %.0f um" $name $routed $span]]
    }
}

# A placed database before global routing has neither wires nor guides.
set layer_note [join [lmap {key value} $sources {format "%d by %s" $value $key}] ", "]
set placed_stage [regexp {^[234]_} [file tail $database]]
if {[dict exists $sources none] && !($placed_stage && [dict size $sources] == 1)} {
    lappend problems "[dict get $sources none] half hops have neither wires nor guides"
}

# Length by layer in one region, or in all of them
proc layers {bus region} {
    set totals {}
    if {[dict exists $::lengths $bus]} {
        dict for {place layers} [dict get $::lengths $bus] {
            if {$region ne "all" && $place ne $region} continue
            dict for {layer length} $layers {
                dict set totals $layer [expr {[dict exists $totals $layer] ? [dict get $totals $layer] + $length : $length}]
            }
        }
    }
    if {[dict size $totals] == 0} {
        return "-"
    }
    return [join [lmap layer [lsort [dict keys $totals]] {format "%s %.0f" $layer [dict get $totals $layer]}] ", "]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# Counts against the plan
set rows {}
dict for {bus plan} $buses {
    lassign $plan way first last planned_registers planned_repeaters
    for {set k 0} {$k < $count} {incr k} {
        set registers [expr {[dict exists $stations "$bus $k"] ? [dict get $stations "$bus $k"] : 0}]
        set found     [expr {[dict exists $repeaters "$bus $k"] ? [dict get $repeaters "$bus $k"] : 0}]
        set planned   [lindex $planned_registers $k]
        if {$planned ne "-" && $registers != $planned} {
            lappend problems "station $k has $registers $bus registers, planned $planned"
        }
        if {$found != [lindex $planned_repeaters $k]} {
            lappend problems "channel $k has $found $bus repeaters, planned [lindex $planned_repeaters $k]"
        }
        lappend rows [format "    %-8s %-4s %7d %4s %9d %4d   %s" $bus $way $k \
            [expr {$planned eq "-" ? "-" : $registers}] $found [lindex $planned_repeaters $k] [layers $bus $k]]
    }
    lappend rows [format "    %-8s %-4s %7s %4s %9s %4s   %s" $bus $way all - - - "[layers $bus all] (whole bus)"]
}
lappend rows [format "    %-8s %-4s %7s %4s %9s %4s   %s" tie - all - - - "[layers tie all] (tied inputs)"]
dict for {key number} $repeaters {
    if {[lindex $key 0] eq "other"} {
        lappend rows [format "    %-8s %-4s %7s %4s %9d %4s   %s" other - [lindex $key 1] - $number - "not in the lane map"]
    }
}

# Verdict and table
set found_stations [llength [lsort -unique [lmap key [dict keys $stations] {lindex $key 1}]]]
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts [format "bus_plan %s: %d stations for %d interpolators, %d repeaters, %d half hops and ties (%d off their track),\
    %d top cells or ports inside a partition, read %s (%s)" $result $found_stations $count \
    [tcl::mathop::+ {*}[dict values $repeaters]] [dict size $hop_nets] $bent $inside_count $layer_note $database]
puts "    longest detour: [lindex $worst 1]"
foreach problem [lrange $problems 0 19] {
    puts "    $problem"
}
if {[llength $problems] > 20} {
    puts "    and [expr {[llength $problems] - 20}] more"
}
puts [format "    %-8s %-4s %7s %4s %9s %4s   %s" bus way channel regs repeaters plan "wire over the interpolator (um)"]
foreach row $rows {
    puts $row
}

# Copies and channels
foreach k [lsort -integer [dict keys $interpolators]] {
    lassign [lindex $channels $k] west east
    set counts [lmap end {in out tied} {expr {[dict exists $copies "$k $end"] ? [dict get $copies "$k $end"] : 0}}]
    puts [format "    u_interp%d: %d half hops in, %d out, %d inputs tied; longest detour %s; channel %d from x %.1f to %.1f um" \
        $k {*}$counts [expr {[dict exists $detours $k] ? [lindex [dict get $detours $k] 1] : "-"}] $k \
        [expr {$west * $scale}] [expr {$east * $scale}]]
}
if {$result eq "FAIL"} {
    exit 1
}
