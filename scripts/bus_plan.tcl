# ==============================================================================
# bus_plan.tcl : placed and routed top against the bus plan
# ==============================================================================

set database [expr {[info exists ::env(BUS_DB)] ? $::env(BUS_DB) : "build/tuba_sfg/final.odb"}]
set problems {}

# Bits and direction of each bus, from the specification's bus table. The
# status bits pass west one station a cycle, so station k holds one status
# register for itself and each station east of it.
set buses {tw {141 east} dr {33 east} icfg {36 east} rst {1 east} ist {4 west}}

# Bus band over the interpolators and the longest route of a hop against
# the span of its pins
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
if {$count < 2} {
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

# Station register counts and places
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
# A repeater takes the bus of the station register down its chain, or up it
# for the westbound status. Valid bits reach their register through a reset
# gate, so one cell is looked through.
proc net_bus {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ni {D Q QN}} continue
        set found [station_register [$iterm getInst]]
        if {$found ne ""} {
            return [lindex $found 1]
        }
    }
    if {$depth > 0} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [string match bus_repeater_* [$inst getName]]} continue
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set bus [net_bus [$output getNet] 1]
                if {$bus ne ""} {
                    return $bus
                }
            }
        }
    }
    return ""
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Bus of each repeater
proc repeater_bus {repeater} {
    set inst $repeater
    for {set step 0} {$step < 16 && $inst ne ""} {incr step} {
        set net [[$inst findITerm Y] getNet]
        set bus [net_bus $net]
        if {$bus ne ""} {
            return $bus
        }
        set inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match bus_repeater_* [[$iterm getInst] getName]]} {
                set inst [$iterm getInst]
            }
        }
    }
    set net [[$repeater findITerm A] getNet]
    for {set step 0} {$step < 16} {incr step} {
        set bus [net_bus $net]
        if {$bus ne ""} {
            return $bus
        }
        set source [driver $net]
        if {$source eq "NULL"} break
        set inputs [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        if {[llength $inputs] != 1} break
        set net [lindex $inputs 0]
    }
    return other
}

# Repeater counts and bus nets
set repeaters {}
set bus_nets  {}
foreach inst [$block getInsts] {
    if {![string match bus_repeater_* [$inst getName]]} continue
    set bus [repeater_bus $inst]
    set channel [channel_of $inst]
    dict incr repeaters "$bus $channel"
    lassign [$inst getLocation] x y
    if {$channel < 0} {
        lappend problems [format "%s (%s) is at x %.1f um, in no channel" [$inst getName] $bus [expr {$x * $scale}]]
    }
    if {$y * $scale < [lindex $band 0] || $y * $scale > [lindex $band 1]} {
        lappend problems [format "%s (%s) is at y %.1f um, outside the band" [$inst getName] $bus [expr {$y * $scale}]]
    }
    foreach pin {A Y} {
        dict set bus_nets [[[$inst findITerm $pin] getNet] getName] $bus
    }
}
if {[dict size $repeaters] == 0} {
    fail "$database has no bus repeaters"
}

# ------------------------------------------------------------------------------
# Feedthroughs
# ------------------------------------------------------------------------------
# Cells inside partitions
set feedthroughs 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? [$iterm getNet] : [continue]}}]
    if {[llength $nets] == 0} continue
    dict for {name outline} $outlines {
        if {[inside [$inst getBBox] $outline]} {
            incr feedthroughs
            lappend problems "[$inst getName] lies inside $name, on [llength $nets] signal nets"
        }
    }
}
# Ports inside partitions
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        dict for {name outline} $outlines {
            if {[inside [$pin getBBox] $outline]} {
                incr feedthroughs
                lappend problems "port [$port getName] lies inside $name"
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Hops net by net
# ------------------------------------------------------------------------------
# Each hop is read from its wires, or from its global-route guides on a
# database that is not routed yet. A hop may pass over an interpolator on
# M6 inside the band or on M7, and may use M1 to M5 only in the channels and
# the top logic region. Its route may be at most hop_detour times the span
# of its pins, plus hop_slack.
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

set west_limit [lindex [lindex $channels 0] 0]
set lengths  {}
set sources  {}
set worst    {0 ""}
foreach name [lsort -dictionary [dict keys $bus_nets]] {
    set bus [dict get $bus_nets $name]
    set net [$block findNet $name]
    lassign [hop_shapes $net] source shapes
    dict incr sources $source
    if {$source eq "none"} continue
    set routed 0.0
    set over_bad {}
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
        }
        add_length $bus elsewhere $layer [expr {$rest * $scale}]
    }
    foreach item [dict keys $over_bad] {
        lappend problems "$name ($bus) runs on $item outside the band"
    }

    # Span of the pins
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) * $scale}]
    if {$routed > $hop_detour * $span + $hop_slack} {
        lappend problems [format "%s (%s) runs %.0f um for a span of %.0f um" $name $bus $routed $span]
    }
    if {$routed - $span > [lindex $worst 0]} {
        set worst [list [expr {$routed - $span}] [format "%s %.0f um for %.0f um" $name $routed $span]]
    }
}

# A placed database before global routing has neither wires nor guides.
set layer_note [join [lmap {key value} $sources {format "%d by %s" $value $key}] ", "]
set placed_stage [regexp {^[234]_} [file tail $database]]
if {[dict exists $sources none] && !($placed_stage && [dict size $sources] == 1)} {
    lappend problems "[dict get $sources none] bus nets have neither wires nor guides"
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
    lassign $plan bits way
    for {set k 0} {$k < $count} {incr k} {
        set registers [expr {[dict exists $stations "$bus $k"] ? [dict get $stations "$bus $k"] : 0}]
        set found     [expr {[dict exists $repeaters "$bus $k"] ? [dict get $repeaters "$bus $k"] : 0}]
        if {$way eq "east"} {
            set planned_registers $bits
            set planned_repeaters [expr {$k < $count - 1 ? $bits : 0}]
        } else {
            set planned_registers [expr {$count - $k}]
            set planned_repeaters [expr {$k > 0 ? $count - $k : 0}]
        }
        if {$registers != $planned_registers} {
            lappend problems "station $k has $registers $bus registers, planned $planned_registers"
        }
        if {$found != $planned_repeaters} {
            lappend problems "channel $k has $found $bus repeaters, planned $planned_repeaters"
        }
        lappend rows [format "    %-5s %-4s %7d %4d %9d %4d   %s" $bus $way $k $registers $found $planned_repeaters [layers $bus $k]]
    }
    lappend rows [format "    %-5s %-4s %7s %4s %9s %4s   %s" $bus $way all - - - "[layers $bus all] (whole bus)"]
}
# Repeaters of no planned bus
dict for {key number} $repeaters {
    if {[lindex $key 0] eq "other"} {
        lappend rows [format "    %-5s %-4s %7s %4s %9d %4s   %s" other - [lindex $key 1] - $number - "[layers other [lindex $key 1]] (not in the bus table)"]
    }
}

# Verdict and table
set found_stations [llength [lsort -unique [lmap key [dict keys $stations] {lindex $key 1}]]]
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts [format "bus_plan %s: %d stations for %d interpolators, %d repeaters, %d feedthroughs, hops read %s (%s)" $result $found_stations $count \
    [tcl::mathop::+ {*}[dict values $repeaters]] $feedthroughs $layer_note $database]
puts "    longest detour: [lindex $worst 1]"
foreach problem [lrange $problems 0 19] {
    puts "    $problem"
}
if {[llength $problems] > 20} {
    puts "    and [expr {[llength $problems] - 20}] more"
}
puts [format "    %-5s %-4s %7s %4s %9s %4s   %s" bus way channel regs repeaters plan "wire over the interpolator (um)"]
foreach row $rows {
    puts $row
}

# Channel bounds
foreach k [lsort -integer [dict keys $interpolators]] {
    lassign [lindex $channels $k] west east
    puts [format "    channel %d: x %.1f to %.1f um, west of u_interp%d" $k [expr {$west * $scale}] [expr {$east * $scale}] $k]
}
if {$result eq "FAIL"} {
    exit 1
}
