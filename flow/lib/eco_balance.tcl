# ==============================================================================
# eco_balance.tcl : the strip's clock balance again, on the routed parasitics
# ==============================================================================
# Sourced by eco_repair.tcl on the routed database when a level asks for it
# (eco_balance), once the route stage's extraction is read, and before any
# repair. The tree stage balances every branch on placement estimates, and
# counts a partition's insertion as the middle of its view's shortest and
# longest clock tree paths. Here each branch (a partition's clock pin, the
# head of a local tree, or a top clock gate) gets pads taken out or added in
# front of it, so that its registers' mean arrival meets a goal that every
# branch can reach, at both corners.
#
# Every pad stands at the input that its chain feeds, so the wire from the
# leaf to a chain ends where it ended before: the balance changes cells, and
# the arrival at the head of each chain holds. A branch keeps at least one
# pad, so its input stays behind a pad. On route-20 eco-2 the balance took
# out every pad at four partition pins, and the leaf then drove the wire
# across and the partition's own clock input net (11.3 fF in tuba_interp)
# itself: the slew at the partitions' first buffers rose to 177 to 227 ps at
# SS, and the registers of u_interp0 to u_interp2 came 42 to 46 ps after
# their pin's arrival plus the insertion that the balance counted.
#
# A partition's pad at the pin is the level's pin pad cell (eco_pin_pad), and
# its delay to the partition's registers is read from the file that the
# ECO stage's insertion step writes from flat timing (insertion.tcl).

# The insertion file: one line per partition, "INST PAD REGISTERS
# LATE_CHAINED LATE_WIRE EARLY_CHAINED EARLY_WIRE".
proc read_insertions {file} {
    set insertions [dict create]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] \n] {
        if {[llength $line] != 7 || ![string is integer -strict [lindex $line 2]]} {
            error "eco balance: unreadable line in $file: $line"
        }
        foreach value [lrange $line 3 6] {
            if {![string is double -strict $value]} {
                error "eco balance: unreadable line in $file: $line"
            }
        }
        dict set insertions [lindex $line 0] [lrange $line 1 6]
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

proc driver_inst {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc is_pad {inst} {
    return [expr {$inst ne "" && [string match clk_pad_* [$inst getName]]}]
}

# Arrival options of a branch: each is {pads fine late early}, pads taken
# out (negative) or added, with or without one fine pad. The pads nearest the
# input go out first, and a top branch keeps its last one. A partition's pin
# pad is not in its chain, and its arrival shifts by flip when the pad's
# input changes between the leaf wire and another pad.
proc branch_options {late early chain keep steps flip} {
    lassign $steps step first fine
    set options [list [list 0 0 $late $early]]

    set out_late $late
    set out_early $early
    for {set index 0} {$index < [llength $chain] - $keep} {incr index} {
        lassign [pad_delay [lindex $chain $index]] pad_late pad_early
        set out_late [expr {$out_late - $pad_late}]
        set out_early [expr {$out_early - $pad_early}]
        if {$index == [llength $chain] - 1} {
            lappend options [list [expr {-$index - 1}] 0 [expr {$out_late + [lindex $flip 0]}] \
                [expr {$out_early + [lindex $flip 1]}]]
        } else {
            lappend options [list [expr {-$index - 1}] 0 $out_late $out_early]
        }
    }

    # The first pad on the leaf wire is slower than one behind another pad.
    set base_late $late
    set base_early $early
    if {[llength $chain] == 0} {
        set base_late [expr {$late + [lindex $flip 0] + [lindex $first 0] - [lindex $step 0]}]
        set base_early [expr {$early + [lindex $flip 1] + [lindex $first 1] - [lindex $step 1]}]
    }
    for {set added 0} {$added <= 8} {incr added} {
        foreach extra [expr {$fine eq "" ? {0} : {0 1}}] {
            if {$added == 0 && $extra == 0} continue
            lappend options [list $added $extra \
                [expr {$base_late + $added * [lindex $step 0] + ($extra ? [lindex $fine 0] : 0.0)}] \
                [expr {$base_early + $added * [lindex $step 1] + ($extra ? [lindex $fine 1] : 0.0)}]]
        }
    }
    return $options
}

# ------------------------------------------------------------------------------
# Parasitics of the changed nets
# ------------------------------------------------------------------------------
# A net whose pins change loses its parasitics in the session, and the timer
# then sees no wire on it: on route-20 eco-2 the parser gates' new pads stood
# on the leaf net so, and hold repair read both gates early. Every pad stands
# where the pin that it replaced on the net stood, so the net's extraction
# holds with that pin renamed, and it is read again so.
proc net_pins {net} {
    return [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

proc carry_parasitics {moves spef file} {
    set block [ord::get_db_block]
    set handle [open $spef]
    set text [read $handle]
    close $handle
    set start [string first "\n*D_NET " $text]
    set header [string range $text 0 $start]
    set names [dict create]
    # The extraction escapes the dots in a name, which the database keeps bare.
    foreach {- index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $header] {
        dict set names [string map {\\. .} $name] $index
    }

    # The replacements on each net that still holds its new pin, but not its
    # old one
    set changes [dict create]
    foreach move $moves {
        lassign $move net_name old new cell
        set net [$block findNet $net_name]
        if {$net eq "NULL" || ![dict exists $names $net_name]} continue
        set pins [net_pins $net]
        if {$new ni $pins || $old in $pins} continue
        dict lappend changes $net_name [list $old $new $cell]
    }

    set sections {}
    dict for {net_name replacements} $changes {
        set first [string first "\n*D_NET *[dict get $names $net_name] " $text]
        set last [string first "\n*END" $text $first]
        if {$first < 0 || $last < 0} {
            error "eco balance: no net $net_name in $spef"
        }
        set section [string range $text $first [expr {$last + 4}]]
        foreach replacement $replacements {
            lassign $replacement old new cell
            set old_name [join $old :]
            if {[dict exists $names [lindex $old 0]]} {
                set old_name "*[dict get $names [lindex $old 0]]:[lindex $old 1]"
            }
            set new_name [join $new :]
            regsub -all -line "^\\*I [string map {* \\*} $old_name] (\\S+) \\*D \\S+" $section \
                "*I $new_name \\1 *D $cell" section
            set section [string map [list "$old_name " "$new_name " "$old_name\n" "$new_name\n"] $section]
        }
        lappend sections [list $first [expr {$last + 4}] $section]
    }
    if {[llength $sections] == 0} {
        return 0
    }

    # The whole extraction is read again, because a file read for a corner
    # takes the place of every net's parasitics there.
    set handle [open $file w]
    set position 0
    foreach entry [lsort -integer -index 0 $sections] {
        lassign $entry first last section
        puts -nonewline $handle [string range $text $position [expr {$first - 1}]]
        puts -nonewline $handle $section
        set position [expr {$last + 1}]
    }
    puts -nonewline $handle [string range $text $position end]
    close $handle
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
    set ::eco_spef $file
    return [dict size $changes]
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Branches: name, the clock input that pads go in front of, the pads in front
# of it, its arrival, its register count, the pads that it keeps and, for a
# partition, the flip of its pin pad's input
proc clock_branches {insertions} {
    set block [ord::get_db_block]
    set branches [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            if {![dict exists $insertions $name]} {
                error "eco balance: no insertion for $name"
            }
            lassign [dict get $insertions $name] - count late_chained late_wire early_chained early_wire
            set pad [driver_inst [$inst findITerm core_clk]]
            set iterm [$pad findITerm A]
            set chain [branch_pads $iterm]
            lassign [pin_arrival [$pad getName]/A] late early
            if {[llength $chain] > 0} {
                set arrival [list [expr {$late + $late_chained}] [expr {$early + $early_chained}]]
                set flip [list [expr {$late_wire - $late_chained}] [expr {$early_wire - $early_chained}]]
            } else {
                set arrival [list [expr {$late + $late_wire}] [expr {$early + $early_wire}]]
                set flip [list [expr {$late_chained - $late_wire}] [expr {$early_chained - $early_wire}]]
            }
            dict set branches $name [list $iterm $chain $arrival $count 0 $flip]
            continue
        }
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
        dict set branches $name [list $iterm [branch_pads $iterm] [mean_arrival $pins] [llength $pins] 1 {0.0 0.0}]
    }
    return $branches
}

proc pad_moves {iterm action master} {
    set pin [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$action eq "remove"} {
        set pad [driver_inst $iterm]
        set old [list [$pad getName] A]
        remove_pad $iterm
        return [list [list [[$iterm getNet] getName] $old $pin [[[$iterm getInst] getMaster] getName]]]
    }
    set feed [[$iterm getNet] getName]
    add_pad $iterm $master
    set pad [driver_inst $iterm]
    return [list [list $feed $pin [list [$pad getName] A] [[$pad getMaster] getName]]]
}

# Pad steps: a pad behind another, a pad on the leaf wire, a fine pad
proc pad_steps {} {
    global pad_buffer fine_pad
    set kinds [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_pad $inst]} continue
        set cell [[$inst getMaster] getName]
        if {$cell eq $pad_buffer} {
            set kind [expr {[is_pad [driver_inst [$inst findITerm A]]] ? "step" : "first"}]
        } elseif {$cell eq $fine_pad} {
            set kind fine
        } else {
            continue
        }
        dict lappend kinds $kind [pad_delay $inst]
    }
    set steps {}
    foreach kind {step first fine} {
        if {![dict exists $kinds $kind]} {
            if {$kind eq "fine"} {
                lappend steps ""
                continue
            }
            error "eco balance: no $kind pad to measure"
        }
        set delays [dict get $kinds $kind]
        set median [list [median [lmap delay $delays {lindex $delay 0}]] [median [lmap delay $delays {lindex $delay 1}]]]
        lappend steps $median
        puts [format "eco balance: %-5s pad %.1f ps at SS, %.1f ps at FF (median of %d)" $kind {*}$median [llength $delays]]
    }
    return $steps
}

# Each branch takes the option that brings the worse of its two misses
# nearest the goal, if that gains 5 ps. Returns the changes, the pin moves
# and the weighted sums of the arrivals that it foresees.
proc balance_branches {branches steps goal} {
    global pad_buffer fine_pad
    set moves {}
    set relaid {}
    set sums {0.0 0.0}
    set changed 0
    dict for {name branch} $branches {
        lassign $branch iterm chain arrival weight keep flip
        lassign $arrival late early
        set best ""
        foreach option [branch_options $late $early $chain $keep $steps $flip] {
            lassign $option change fine option_late option_early
            set miss [expr {max(abs($option_late - [lindex $goal 0]), abs($option_early - [lindex $goal 1]))}]
            if {$change == 0 && $fine == 0} {
                set now $miss
            }
            if {$best eq "" || $miss < [lindex $best 2]} {
                set best [list $change $fine $miss $option_late $option_early]
            }
        }
        lassign $best change fine miss new_late new_early
        if {($change == 0 && $fine == 0) || $miss > $now - 5.0} {
            lassign [list $late $early] new_late new_early
            puts [format "eco balance: %-40s %6.1f ps late SS, %6.1f ps early FF, kept" $name $late $early]
        } else {
            for {set index 0} {$index < -$change} {incr index} {
                lappend moves {*}[pad_moves $iterm remove ""]
            }
            if {$change < 0} {
                lappend relaid [[$iterm getNet] getName]
            }
            for {set index 0} {$index < $change} {incr index} {
                lappend moves {*}[pad_moves $iterm add $pad_buffer]
            }
            if {$fine} {
                lappend moves {*}[pad_moves $iterm add $fine_pad]
            }
            incr changed
            puts [format "eco balance: %-40s %6.1f ps late SS, %6.1f ps early FF, %+d pads%s, to %.1f and %.1f" \
                $name $late $early $change [expr {$fine ? " and a fine pad" : ""}] $new_late $new_early]
        }
        set sums [list [expr {[lindex $sums 0] + $weight * $new_late}] [expr {[lindex $sums 1] + $weight * $new_early}]]
    }
    return [list $changed $moves $relaid $sums]
}

# Returns the nets whose pins the balance changed but whose driver and loads
# stand where they stood, so that the stage lays them again.
proc eco_balance_clock {insertions spef} {
    global pad_buffer fine_pad pad_count eco_pin_pad
    set block [ord::get_db_block]

    # Pads are named after the highest number in the database.
    foreach inst [$block getInsts] {
        if {[regexp {^clk_pad_(\d+)$} [$inst getName] -> number] && $number > $pad_count} {
            set pad_count $number
        }
    }

    # Each partition's pad at the pin becomes the pin pad cell, as the
    # insertion step timed it.
    set pin_master [[ord::get_db] findMaster $eco_pin_pad]
    dict for {name figures} $insertions {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco balance: no partition $name"
        }
        set pad [driver_inst [$inst findITerm core_clk]]
        if {![is_pad $pad] || [$pad getName] ne [lindex $figures 0]} {
            error "eco balance: $name/core_clk is not driven by [lindex $figures 0], which the insertion step timed"
        }
        if {[[$pad getMaster] getName] ne $eco_pin_pad} {
            $pad swapMaster $pin_master
            puts "eco balance: [$pad getName] at $name/core_clk made $eco_pin_pad"
        }
    }

    set steps [pad_steps]

    # Goal: the latest of the branches' earliest arrivals, at each corner
    set branches [clock_branches $insertions]
    set goal {-1e9 -1e9}
    set sums {0.0 0.0}
    set count 0
    dict for {name branch} $branches {
        lassign $branch iterm chain arrival weight keep flip
        set options [branch_options {*}$arrival $chain $keep $steps $flip]
        set earliest_late [tcl::mathfunc::min {*}[lmap option $options {lindex $option 2}]]
        set earliest_early [tcl::mathfunc::min {*}[lmap option $options {lindex $option 3}]]
        set goal [list [expr {max([lindex $goal 0], $earliest_late)}] [expr {max([lindex $goal 1], $earliest_early)}]]
        set sums [list [expr {[lindex $sums 0] + $weight * [lindex $arrival 0]}] \
            [expr {[lindex $sums 1] + $weight * [lindex $arrival 1]}]]
        incr count $weight
    }
    puts [format "eco balance: mean %.1f ps late SS, %.1f ps early FF over %d registers" \
        [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}] $count]
    puts [format "eco balance: goal %.1f ps late SS, %.1f ps early FF, the latest earliest arrival" {*}$goal]

    # Each further pass times the branches again, with the changed nets'
    # parasitics carried over and the new pads among those measured, and
    # corrects what the one before missed.
    set relaid {}
    set carried_spef [file rootname $spef]_balance.spef
    foreach pass {1 2 3 4} {
        if {$pass > 1} {
            set steps [pad_steps]
        }
        lassign [balance_branches $branches $steps $goal] changed moves nets sums
        lappend relaid {*}$nets
        puts [format "eco balance: pass %d changed %d branches, foresees a mean of %.1f ps late SS, %.1f ps early FF" \
            $pass $changed [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}]]
        set carried [carry_parasitics $moves $spef $carried_spef]
        if {$carried > 0} {
            set spef $carried_spef
        }
        puts "eco balance: pass $pass carried the parasitics of $carried nets"
        set branches [clock_branches $insertions]
        if {$changed == 0} break
    }

    # As timed now
    set sums {0.0 0.0}
    set late {}
    set early {}
    dict for {name branch} $branches {
        lassign $branch iterm chain arrival weight
        puts [format "eco balance: timed %-40s %6.1f ps late SS, %6.1f ps early FF, %d pads" \
            $name {*}$arrival [llength $chain]]
        lappend late [lindex $arrival 0]
        lappend early [lindex $arrival 1]
        set sums [list [expr {[lindex $sums 0] + $weight * [lindex $arrival 0]}] \
            [expr {[lindex $sums 1] + $weight * [lindex $arrival 1]}]]
    }
    puts [format "eco balance: timed mean %.1f ps late SS, %.1f ps early FF; branches %.1f to %.1f and %.1f to %.1f" \
        [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}] \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
    return [lsort -unique [lmap name $relaid {
        if {[$block findNet $name] eq "NULL"} continue
        set name
    }]]
}
