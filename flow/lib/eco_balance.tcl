# ==============================================================================
# eco_balance.tcl : the strip's clock balance again, on the routed parasitics
# ==============================================================================
# Sourced by eco_repair.tcl on the routed database when a level asks for it
# (eco_balance), once the route stage's extraction is read, and before any
# repair. The tree stage balances every branch on placement estimates, and
# counts a partition's insertion as the middle of its view's shortest and
# longest clock tree paths. On route-20 eco-1 the middle read 139.7 ps at SS
# for tuba_interp, whose registers' mean clock arrival is 208.9 ps from its
# clock pin (late, SS) by its own routed netlist and parasitics, and in flat
# timing the partitions' registers came 85 to 110 ps after the top's at SS
# and 45 to 78 ps at FF. Here each branch (a partition's clock pin, the head
# of a local tree, or a top clock gate) gets pads taken out or added in front
# of it, so that its registers' mean arrival comes nearest the mean of the
# top's registers at both corners. A partition's insertion is read from the
# file that the ECO stage's insertion step writes.

# The insertion file: one line per partition, "LEVEL LATE_SS EARLY_FF".
proc read_insertions {file} {
    set insertions [dict create]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]]
                || ![string is double -strict [lindex $line 2]]} {
            error "eco balance: unreadable line in $file: $line"
        }
        dict set insertions [lindex $line 0] [lrange $line 1 2]
    }
    close $handle
    return $insertions
}

proc pin_arrival {name} {
    set pin [get_pins $name]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# The pads in front of a clock input, the nearest first.
proc branch_pads {iterm} {
    set pads {}
    while 1 {
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} break
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} break
        lappend pads $driver
        set iterm [$driver findITerm A]
    }
    return $pads
}

proc pad_delay {pad} {
    lassign [pin_arrival [$pad getName]/A] in_late in_early
    lassign [pin_arrival [$pad getName]/Y] out_late out_early
    return [list [expr {$out_late - $in_late}] [expr {$out_early - $in_early}]]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Returns the nets whose pins the balance changed but whose driver and loads
# stand where they stood, so that the stage lays them again.
proc eco_balance_clock {insertions} {
    global pad_buffer pad_count
    set block [ord::get_db_block]

    # Pads are named after the highest number in the database.
    foreach inst [$block getInsts] {
        if {[regexp {^clk_pad_(\d+)$} [$inst getName] -> number] && $number > $pad_count} {
            set pad_count $number
        }
    }

    # Branches: name, the clock input that pads go in front of, the arrival
    # that it sets, and its register count
    set branches [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set level [$master getName]
            if {![dict exists $insertions $level]} {
                error "eco balance: no insertion for $level"
            }
            lassign [pin_arrival [$inst getName]/core_clk] late early
            lassign [dict get $insertions $level] add_late add_early
            dict set branches [$inst getName] [list [$inst findITerm core_clk] \
                [list [expr {$late + $add_late}] [expr {$early + $add_early}]] 0]
            continue
        }
        set name [$inst getName]
        if {[string match clk_head_* $name]} {
            set sinks [gated_sinks [[$inst findITerm Y] getNet]]
            set iterm [$inst findITerm A]
        } elseif {[string match ICG* [$master getName]]} {
            set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
            set iterm [$inst findITerm CLK]
        } else {
            continue
        }
        set pins [lmap pin $sinks {
            set cell [get_property [get_cells [file dirname $pin]] ref_name]
            if {[string match ICG* $cell]} continue
            set pin
        }]
        if {[llength $pins] == 0} continue
        dict set branches $name [list $iterm [mean_arrival $pins] [llength $pins]]
    }

    # Goal: the mean over the top's registers
    set sum_late 0.0
    set sum_early 0.0
    set count 0
    dict for {name branch} $branches {
        lassign $branch iterm arrival weight
        if {$weight == 0} continue
        set sum_late  [expr {$sum_late + $weight * [lindex $arrival 0]}]
        set sum_early [expr {$sum_early + $weight * [lindex $arrival 1]}]
        incr count $weight
    }
    if {$count == 0} {
        error "eco balance: no top registers"
    }
    set goal [list [expr {$sum_late / $count}] [expr {$sum_early / $count}]]
    puts [format "eco balance: goal %.1f ps late SS, %.1f ps early FF, the mean of %d top registers" \
        {*}$goal $count]

    # A new pad takes the median delay of the pads of its kind in the tree.
    set late_steps {}
    set early_steps {}
    foreach inst [$block getInsts] {
        if {[string match clk_pad_* [$inst getName]] && [[$inst getMaster] getName] eq $pad_buffer} {
            lassign [pad_delay $inst] late early
            lappend late_steps $late
            lappend early_steps $early
        }
    }
    if {[llength $late_steps] == 0} {
        error "eco balance: no $pad_buffer pad to measure"
    }
    set step [list [median $late_steps] [median $early_steps]]
    puts [format "eco balance: one pad %.1f ps at SS, %.1f ps at FF (median of %d)" {*}$step [llength $late_steps]]

    # Each branch takes the count of pads, out or in, that brings the worse of
    # its two misses nearest the goal, if that gains 5 ps.
    set relaid {}
    dict for {name branch} $branches {
        lassign $branch iterm arrival weight
        lassign $arrival late early
        set pads [branch_pads $iterm]
        set options [list [list 0 $late $early]]
        set option_late $late
        set option_early $early
        set removed 0
        foreach pad $pads {
            lassign [pad_delay $pad] pad_late pad_early
            set option_late [expr {$option_late - $pad_late}]
            set option_early [expr {$option_early - $pad_early}]
            lappend options [list [incr removed -1] $option_late $option_early]
        }
        for {set added 1} {$added <= 8} {incr added} {
            lappend options [list $added [expr {$late + $added * [lindex $step 0]}] \
                [expr {$early + $added * [lindex $step 1]}]]
        }
        set best ""
        foreach option $options {
            lassign $option change option_late option_early
            set miss [expr {max(abs($option_late - [lindex $goal 0]), abs($option_early - [lindex $goal 1]))}]
            if {$change == 0} {
                set now $miss
            }
            if {$best eq "" || $miss < [lindex $best 1]} {
                set best [list $change $miss $option_late $option_early]
            }
        }
        lassign $best change miss new_late new_early
        if {$change == 0 || $miss > $now - 5.0} {
            puts [format "eco balance: %-40s %6.1f ps late SS, %6.1f ps early FF, kept" $name $late $early]
            continue
        }
        if {$change < 0} {
            for {set index 0} {$index < -$change} {incr index} {
                remove_pad $iterm
            }
            lappend relaid [[$iterm getNet] getName]
        } else {
            for {set index 0} {$index < $change} {incr index} {
                add_pad $iterm
            }
        }
        puts [format "eco balance: %-40s %6.1f ps late SS, %6.1f ps early FF, %+d pads, to %.1f and %.1f" \
            $name $late $early $change $new_late $new_early]
    }
    return $relaid
}
