# ==============================================================================
# scan.tcl : scan flop swap and chain stitching
# ==============================================================================

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# DFFHQN and SDFH share CLK, D and QN, so each flop is rebuilt as a scan flop
# on the same nets, with its scan enable on the port and its scan input tied
# to the enable until the chains are stitched. A group of flops named by one
# of the level's scan_local_enables patterns takes instead the scan enable of
# the clock gate in its own group, the one net of the lane that feeds it.
proc swap_scan_flops {} {
    global plain_flop scan_flop
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_flop]
    set enable [[$block findBTerm scan_en] getNet]
    set patterns [expr {[info exists ::scan_local_enables] ? $::scan_local_enables : {}}]
    set local  {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName] group]} {
                set net [[$inst findITerm SE] getNet]
                if {[dict exists $local $group] && [dict get $local $group] ne $net} {
                    error "scan: the clock gates of $group have different scan enables"
                }
                dict set local $group $net
            }
        }
    }
    set count  0
    set locals 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain_flop} continue
        set name [$inst getName]
        set flop_enable $enable
        foreach pattern $patterns {
            if {[regexp $pattern $name group]} {
                if {![dict exists $local $group]} {
                    error "scan: no clock gate gives $name its scan enable"
                }
                set flop_enable [dict get $local $group]
                incr locals
            }
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $flop_enable
        [$flop findITerm SI] connect $flop_enable
        incr count
    }
    puts "scan: $count flops swapped to $scan_flop, $locals of them on the scan enables of [dict size $local] groups"
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Each chain takes an equal slab of flops across the die's short side. It
# runs away from the scan ports through every other flop of its slab and
# comes back through the rest, each way in a serpentine over bands of 5 um,
# so that both of its ends lie beside the ports and no link spans the die.
# Taking the halves by position instead left a half of the top's slab without
# the far stations, and its turn back was one link across the strip. Where
# registers are sparse and far apart, as at the top, scan_interleave gives
# each chain every other flop of the whole die instead of a slab, because a
# slab edge can still leave one far flop in a chain. A chain ends on its
# scan_out port, which the RTL ties low.
proc serpentine {flops band_width direction} {
    set ordered {}
    foreach flop $flops {
        lassign $flop along across inst
        set band [expr {$direction * ($along / $band_width)}]
        set key  [expr {$band % 2 ? -$across : $across}]
        lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    return [lsort -integer -index 0 $ordered]
}

proc stitch_scan_chains {chains {skip {}}} {
    set count [llength $chains]
    set block [ord::get_db_block]
    set band_width [expr {5 * [$block getDbUnitsPerMicron]}]
    set die   [$block getDieArea]
    set wide  [expr {[$die dx] > [$die dy]}]

    # Distances along the long side count from the ports' end of the die.
    set port_box [[lindex [[$block findBTerm "scan_out\[[lindex $chains 0]\]"] getBPins] 0] getBBox]
    if {$wide} {
        set far [expr {[$port_box xMin] > [$die xCenter]}]
        set span [$die xMax]
    } else {
        set far [expr {[$port_box yMin] > [$die yCenter]}]
        set span [$die yMax]
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_flop || [dict exists $skip [$inst getName]]} continue
        lassign [$inst getLocation] x y
        if {!$wide} {
            lassign [list $y $x] x y
        }
        if {$far} {
            set x [expr {$span - $x}]
        }
        lappend flops [list $x $y $inst]
    }
    set flops  [lsort -integer -index 1 $flops]
    set length [expr {([llength $flops] + $count - 1) / $count}]

    foreach chain $chains {
        set first   [expr {[lsearch $chains $chain] * $length}]
        set slab    [lrange $flops $first [expr {$first + $length - 1}]]
        if {[info exists ::scan_interleave] && $::scan_interleave} {
            set slab {}
            set index 0
            foreach flop [lsort -integer -index 0 $flops] {
                if {$index % $count == [lsearch $chains $chain]} {
                    lappend slab $flop
                }
                incr index
            }
        }
        set outward {}
        set inward  {}
        foreach flop [lsort -integer -index 0 $slab] {
            if {[llength $outward] <= [llength $inward]} {
                lappend outward $flop
            } else {
                lappend inward $flop
            }
        }
        set members [concat [serpentine $outward $band_width 1] [serpentine $inward $band_width -1]]
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach member $members {
            set flop [lindex $member 2]
            reconnect [$flop findITerm SI] $net
            set output [$flop findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $net
            }
        }
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tie  [$port getNet]
        $port disconnect
        $port connect $net
        remove_dangling $tie
        puts "scan: chain $chain has [llength $members] flops"
    }
}

# A group of flops that stands beside a partition (the level's scan_heads,
# pairs of a name pattern and an instance) heads that partition's chains: the
# group's flops are dealt over the instance's scan inputs by height, and
# each share is put between the net that reached the input and the input.
# Each runs out from the height where that net arrives and back. Returns the
# names of the flops taken.
proc stitch_scan_heads {heads} {
    set block [ord::get_db_block]
    set band_width [expr {5 * [$block getDbUnitsPerMicron]}]
    set taken {}
    foreach {pattern partition} $heads {
        set inst [$block findInst $partition]
        if {$inst eq "NULL"} {
            error "scan: no instance $partition"
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
                lappend inputs [list $index $iterm]
            }
        }
        set inputs [lmap entry [lsort -integer -index 0 $inputs] {lindex $entry 1}]
        set flops {}
        foreach flop [$block getInsts] {
            if {[[$flop getMaster] getName] eq $::scan_flop && [regexp $pattern [$flop getName]]} {
                lassign [$flop getLocation] x y
                lappend flops [list $y $x $flop]
            }
        }
        if {[llength $inputs] == 0 || [llength $flops] == 0} {
            error "scan: $partition has [llength $inputs] scan inputs for [llength $flops] flops of $pattern"
        }
        set flops [lsort -integer -index 0 $flops]
        foreach input $inputs {
            set position [lsearch $inputs $input]
            set share {}
            foreach flop $flops {
                if {[lsearch $flops $flop] % [llength $inputs] == $position} {
                    lappend share $flop
                }
            }
            set net    [$input getNet]
            set source ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [lindex [$iterm getAvgXY] 2]
                }
            }
            if {$source eq ""} {
                error "scan: [$net getName] into $partition [[$input getMTerm] getName] has no driver"
            }
            set outward {}
            set inward  {}
            foreach flop [lsort -integer -index 2 [lmap flop $share {
                    list [lindex $flop 1] [lindex $flop 2] [expr {abs([lindex $flop 0] - $source)}]}]] {
                set member [list [lindex $flop 2] [lindex $flop 0] [lindex $flop 1]]
                if {[llength $outward] <= [llength $inward]} {
                    lappend outward $member
                } else {
                    lappend inward $member
                }
            }
            set members [concat [serpentine $outward $band_width 1] [serpentine $inward $band_width -1]]
            foreach member $members {
                set flop [lindex $member 2]
                reconnect [$flop findITerm SI] $net
                set output [$flop findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$flop getName]_scan"]
                    $output connect $net
                }
                dict set taken [$flop getName] 1
            }
            reconnect $input $net
            puts "scan: $partition [[$input getMTerm] getName] is headed by [llength $members] flops"
        }
    }
    return $taken
}

# Nets that the floorplan keeps as planned, such as the lanes that feed a
# group's scan enable and first scan input, are opened for the move only.
proc reconnect {iterm net} {
    set nets [list $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
    }
    set held [lmap each $nets {expr {[$each isDoNotTouch] ? $each : [continue]}}]
    foreach each $held {
        $each setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach each $held {
        $each setDoNotTouch 1
    }
}

proc remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} return
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} return
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}
