# ==============================================================================
# repair.tcl : pin clearance and hold mending after global route
# ==============================================================================

# Pins that the power straps cover or crowd move along their edge to the
# nearest free track. Placed before the grid, a few east-edge pins of the
# generator sat on its M6 straps.
proc clear_pins_of_straps {} {
    set block [ord::get_db_block]
    set moved {}
    set straps {}
    set widest {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set name  [[$box getTechLayer] getName]
                set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
                dict lappend straps $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {![dict exists $widest $name] || [dict get $widest $name] < $width} {
                    dict set widest $name $width
                }
            }
        }
    }
    set taken {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend taken [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            set boxes [$bpin getBoxes]
            if {[llength $boxes] != 1} continue
            set box   [lindex $boxes 0]
            set layer [$box getTechLayer]
            set name  [$layer getName]
            if {![dict exists $straps $name]} continue
            # A wide strap needs more than the minimum spacing. The layer's
            # spacing table gives it for the widest strap over the pin's length.
            set rect  [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set run   [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
            set wide  [$layer getSpacing [dict get $widest $name] $run]
            set space [expr {max([$layer getSpacing], [$layer getPitch], $wide)}]
            if {![rect_clashes $rect [dict get $straps $name] $space]} continue
            set grid  [$block findTrackGrid $layer]
            set level [expr {[$layer getDirection] eq "HORIZONTAL"}]
            set tracks [expr {$level ? [$grid getGridY] : [$grid getGridX]}]
            lassign $rect x0 y0 x1 y1
            set centre [expr {$level ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
            set half   [expr {$level ? ($y1 - $y0) / 2 : ($x1 - $x0) / 2}]
            set best ""
            foreach track [lsort -integer -command [list by_distance $centre] $tracks] {
                set candidate [expr {$level ? [list $x0 [expr {$track - $half}] $x1 [expr {$track + $half}]]
                                            : [list [expr {$track - $half}] $y0 [expr {$track + $half}] $y1]}]
                if {[rect_clashes $candidate [dict get $straps $name] $space]} continue
                if {[rect_clashes $candidate [dict get $taken $name] $space]} continue
                set best $candidate
                break
            }
            if {$best eq ""} {
                error "groute: no free track for pin [$bterm getName]"
            }
            set status [$bpin getPlacementStatus]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer {*}$best
            $bpin setPlacementStatus $status
            dict lappend taken $name $best
            lappend moved [$bterm getName]
        }
    }
    puts "groute: [llength $moved] pins moved clear of the straps: [join $moved { }]"
    return $moved
}

proc rect_clashes {rect others space} {
    lassign $rect x0 y0 x1 y1
    foreach other $others {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 + $space && $a0 < $x1 + $space && $y0 < $b1 + $space && $b0 < $y1 + $space} {
            return 1
        }
    }
    return 0
}

proc by_distance {centre a b} {
    return [expr {abs($a - $centre) - abs($b - $centre)}]
}

# Hold repair leaves a few endpoints unmended (RSZ-0064), such as a scan
# input behind its port buffer. Each endpoint under the hold margin gets a
# delay cell in front of its pin, for up to four rounds.
proc mend_hold {margin} {
    set mended 0
    for {set round 0} {$round < 4} {incr round} {
        set paths [find_timing_paths -path_delay min -group_path_count 200 -slack_max $margin -sort_by_slack]
        if {[llength $paths] == 0} break
        set pins [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
        foreach pin $pins {
            if {[string first / $pin] < 0} continue
            insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
                -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
            incr mended
        }
    }
    puts "groute: $mended delay cells in front of hold endpoints"
}

# ------------------------------------------------------------------------------
# Spaced crossings
# ------------------------------------------------------------------------------
# A net that crosses a macro from one side to the other has no place for a
# repeater on the way, so its far-end slew follows the wire's resistance
# times its capacitance, and most of that capacitance is coupling to the
# wires beside it. The level names the macro's master, the layers and the
# spacing (crossing_rule); each signal net whose pins lie west and east of
# such a macro gets a wire rule with that spacing at the layers' own width.
# Clock nets keep their own rules. Returns the number of nets given the rule.
proc space_crossings {} {
    global crossing_rule
    if {![info exists crossing_rule]} {
        return 0
    }
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule crossing] eq "NULL"} {
        set pairs {}
        foreach layer [dict get $crossing_rule layers] {
            lappend pairs $layer [dict get $crossing_rule spacing]
        }
        create_ndr -name crossing -spacing $pairs
    }
    set rule [$block findNonDefaultRule crossing]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [dict get $crossing_rule master]} continue
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    if {[llength $spans] == 0} {
        error "space_crossings: no instance of [dict get $crossing_rule master]"
    }
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
        set xs {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isPlaced] || [[$iterm getInst] isFixed]} {
                lappend xs [lindex [[$iterm getInst] getLocation] 0]
            }
        }
        foreach bterm [$net getBTerms] {
            set pin_box [$bterm getBBox]
            lappend xs [$pin_box xMin]
        }
        if {[llength $xs] < 2} continue
        set west [tcl::mathfunc::min {*}$xs]
        set east [tcl::mathfunc::max {*}$xs]
        foreach span $spans {
            if {$west < [lindex $span 0] && $east > [lindex $span 1]} {
                $net setNonDefaultRule $rule
                incr count
                break
            }
        }
    }
    puts "space_crossings: $count nets across [llength $spans] [dict get $crossing_rule master] instances get rule crossing"
    return $count
}
