# ==============================================================================
# bus_plan.tcl : placed and routed top against the bus plan
# ==============================================================================

set database [expr {[info exists ::env(BUS_DB)] ? $::env(BUS_DB) : "build/tuba_sfg/final.odb"}]
set problems {}

# Bits and direction of each bus, from the specification's bus table
set buses {tw {141 east} dr {33 east} icfg {36 east} ist {4 west}}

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
    set bus [expr {$field in {tw dr icfg} ? $field : ($field eq "underrun" ? "ist" : "other")}]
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
    if {$channel < 0} {
        lassign [$inst getLocation] x y
        lappend problems [format "%s (%s) is at x %.1f um, in no channel" [$inst getName] $bus [expr {$x * $scale}]]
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
# Wire layers
# ------------------------------------------------------------------------------
# The part of a segment over an interpolator counts there, the rest elsewhere.
proc add_length {bus region layer length} {
    set key [list $bus $region $layer]
    dict set ::lengths {*}$key [expr {[dict exists $::lengths {*}$key] ? [dict get $::lengths {*}$key] + $length : $length}]
}

set lengths  {}
set unrouted 0
set paths    [odb::dbWirePathItr]
set path     [odb::dbWirePath]
set shape    [odb::dbWirePathShape]
dict for {name bus} $bus_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set segment [$shape cget -shape]
            if {[$segment isVia]} continue
            set layer [[$segment getTechLayer] getName]
            set along [expr {[$segment getDX] >= [$segment getDY]}]
            set rest  [expr {max([$segment getDX], [$segment getDY])}]
            dict for {k outline} $interpolators {
                lassign $outline x0 y0 x1 y1
                set dx [expr {min($x1, [$segment xMax]) - max($x0, [$segment xMin])}]
                set dy [expr {min($y1, [$segment yMax]) - max($y0, [$segment yMin])}]
                if {$dx > 0 && $dy > 0} {
                    set over [expr {$along ? $dx : $dy}]
                    add_length $bus $k $layer [expr {$over * $scale}]
                    set rest [expr {$rest - $over}]
                }
            }
            add_length $bus elsewhere $layer [expr {$rest * $scale}]
        }
    }
}

# Layer rule over the interpolators, except on a stage before routing
set routed_stage [expr {![regexp {^[234]_} [file tail $database]]}]
if {$unrouted == [dict size $bus_nets]} {
    set layer_note "not routed"
    if {$routed_stage} {
        lappend problems "no bus net of $database is routed"
    }
} else {
    set layer_note "routed"
    if {$unrouted > 0} {
        lappend problems "$unrouted bus nets have no wire"
    }
    dict for {bus regions} $lengths {
        dict for {region layers} $regions {
            if {$region eq "elsewhere"} continue
            dict for {layer length} $layers {
                if {$layer ni {M6 M7}} {
                    lappend problems [format "%s runs %.1f um on %s over u_interp%s" $bus $length $layer $region]
                }
            }
        }
    }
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
            set planned_registers 1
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
puts [format "bus_plan %s: %d stations for %d interpolators, %d repeaters, %d feedthroughs, wire layers %s (%s)" $result $found_stations $count \
    [tcl::mathop::+ {*}[dict values $repeaters]] $feedthroughs $layer_note $database]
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
