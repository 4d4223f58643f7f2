# ==============================================================================
# clock.tcl : strip top clock tree and tree settings
# ==============================================================================

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_size      20
set cluster_diameter  40

# SRAM clock pins (none at the top)
set sram_clock_pin    clk
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead   30

# Legalizing the hold buffers along the channel under the generator
set repair_displacement {130 90}

# Placement estimates every wire on M6 and M7, where the hops run, but the
# west streams route on M2 to M5 in the channel under the generator and need
# the repair on global-route parasitics.
set groute_repair 1

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# A run from the west clock pin along the south row band feeds the root of a
# one-dimensional H-tree in the middle of the strip. The tree has eight leaf
# places half an interpolator pitch apart, lined up with the channels, so
# that every leaf lies 3.5 leaf pitches of wire and five buffers from the
# root. Five places are used: the west port registers, the channels (each
# with its station and interpolator clock pin) and, beside channel 0, the top
# logic region and the generator's clock pin. Every node, repeater and leaf is
# the same buffer, in the rows below the first M8 strap pair, where M6 has no
# via stacks.
set tree_buffer BUFx12f_ASAP7_75t_L
set pad_buffer  BUFx4_ASAP7_75t_L
set fine_pad    BUFx2_ASAP7_75t_L
set pad_count   0
set tree_row_y  1.35
if {$tree_row_y + $row_height > $tree_strip_top} {
    error "clock: the tree row at $tree_row_y um leaves the tree strip (below $tree_strip_top um)"
}
set leaf_places  {0 west 1 {0 region gates} 3 1 5 2 7 3}
set region_bands 4

# Tree wires get double spacing on M6 and M7, at the layers' own width: the
# kit's width table allows no M6 or M7 width between 32 and 160 nm, and the
# deck marks a doubled width (M6.W.3 and M7.W.3, route-17 eco-1).
set tree_rule_layers {M6 M7}

# Midpoint of the view's earliest and latest register clock arrival
proc view_insertion {partition corner} {
    set handle [open $::build_dir/../$partition/views/${partition}_$corner.lib]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"" \
                $text -> value]} {
            error "clock: no $kind in the $corner view of $partition"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc place_at {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name input output} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [$block findNet $output]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $output]
        $net setSigType CLOCK
    }
    [$buffer findITerm A] connect [$block findNet $input]
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc tree_node {name input x} {
    global tree_buffer tree_row_y
    set buffer [new_buffer $tree_buffer clk_$name $input clknet_$name]
    place_at $buffer $x $tree_row_y
    return clknet_$name
}

# Late arrival at SS and early arrival at FF, as one session with both
# corners gives them, derates included.
proc mean_arrival {pins} {
    set figures {}
    foreach property {arrival_max_rise arrival_min_rise} {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [get_property [get_pins $pin] $property]}]
        }
        lappend figures [expr {$sum / [llength $pins]}]
    }
    return $figures
}

proc partition_arrival {pin insertion} {
    lassign [mean_arrival [list $pin]] late early
    lassign $insertion slow fast
    return [list [expr {$late + 1.05 * $slow}] [expr {$early + 0.95 * $fast}]]
}

proc build_clock_trunk {} {
    global tree_buffer pad_buffer clock_root_buffer clock_buffers cluster_size cluster_diameter
    global leaf_places tree_rule_layers region_bands
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set root  [[$block findBTerm core_clk] getNet]

    # Leaf places from the interpolators: channel k is centred in the gap
    # west of u_interp<k>.
    set first [[$block findInst u_interp0] getBBox]
    set next  [[$block findInst u_interp1] getBBox]
    set pitch [expr {([$next xMin] - [$first xMin]) / double($dbu)}]
    set gap   [expr {([$next xMin] - [$first xMax]) / double($dbu)}]
    set channel_0 [expr {[$first xMin] / double($dbu) - $gap / 2.0}]
    set leaf_pitch [expr {$pitch / 2.0}]
    set leaf_0 [expr {$channel_0 - $leaf_pitch}]
    set middle [expr {$leaf_0 + 3.5 * $leaf_pitch}]

    # Sinks by group: each lane's station, the port registers along the
    # channel under the generator, and every other register in the region.
    set gen_box [[$block findInst u_gen] getBBox]
    set west_limit [expr {[$gen_box xMax] / double($dbu) - 12.0}]
    set sinks [dict create west {} region {} 0 {} 1 {} 2 {} 3 {}]
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            $iterm disconnect
            continue
        }
        # Only registers in the channel under the generator are west ones. A
        # register north of it joins the region, or the west tree's head,
        # at its sinks' centre, lands north of the generator too (groute-23:
        # 60 such registers, the head at y 150 um and hold -592 ps at FF).
        set group region
        lassign [$inst getLocation] inst_x inst_y
        if {$inst_x / double($dbu) < $west_limit && $inst_y < [$gen_box yMin]} {
            set group west
        }
        regexp {^g_lane\\\[(\d+)\\\]\.} [$inst getName] -> group
        dict lappend sinks $group $iterm
        $iterm disconnect
    }

    # The region's registers are split by height into bands of equal count,
    # each with a local tree of its own. As one tree, they came 280 ps after
    # the leaf at SS, and every other branch needed pads to match it.
    set by_height [lsort -integer -index 1 [lmap iterm [dict get $sinks region] {
        list $iterm [lindex [[$iterm getInst] getLocation] 1]
    }]]
    set size [expr {int(ceil([llength $by_height] / double($region_bands)))}]
    dict unset sinks region
    for {set band 0} {$band < $region_bands} {incr band} {
        set members [lrange $by_height [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        dict set sinks region_$band [lmap member $members {lindex $member 0}]
    }

    # Run from the clock pin to the root
    set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set start [expr {[$pin_box xMax] / double($dbu) + 2.0}]
    set count [expr {int(ceil(($middle - $start) / $leaf_pitch))}]
    set net [$root getName]
    for {set index 0} {$index < $count} {incr index} {
        set net [tree_node run_$index $net [expr {$start + $index * ($middle - $start) / $count}]]
    }

    # H-tree: root, a repeater halfway to each first-level node, second-level
    # nodes, then a leaf for each group
    set root_net [tree_node tree_root $net $middle]
    set leaf_nets [dict create]
    foreach side {0 1} {
        set sign [expr {2 * $side - 1}]
        set repeat [tree_node tree_repeat_$side $root_net [expr {$middle + $sign * $leaf_pitch}]]
        set x_1 [expr {$middle + $sign * 2.0 * $leaf_pitch}]
        set level_1 [tree_node tree_1_$side $repeat $x_1]
        foreach half {0 1} {
            set node [expr {2 * $side + $half}]
            set x_2 [expr {$x_1 + (2 * $half - 1) * $leaf_pitch}]
            set level_2 [tree_node tree_2_$node $level_1 $x_2]
            foreach end {0 1} {
                set place [expr {2 * $node + $end}]
                if {![dict exists $leaf_places $place]} continue
                set x_leaf [expr {$x_2 + (2 * $end - 1) * $leaf_pitch / 2.0}]
                foreach group [dict get $leaf_places $place] {
                    dict set leaf_nets $group [tree_node leaf_$group $level_2 $x_leaf]
                }
            }
        }
    }

    # The tree buffers are legalized at once and then held, so that the
    # repair's legalizing keeps their spacing.
    detailed_placement
    set tree_insts {}
    foreach inst [$block getInsts] {
        if {[string match clk_run_* [$inst getName]] || [string match clk_tree_* [$inst getName]] ||
                [string match clk_leaf_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            lappend tree_insts $inst
        }
    }
    foreach inst $tree_insts {
        lassign [$inst getLocation] x y
        puts [format "clock: %-18s at %7.2f %5.2f um" [$inst getName] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]]
    }

    # Partition clock pins
    [[$block findInst u_gen] findITerm core_clk] connect [$block findNet [dict get $leaf_nets region]]
    for {set index 0} {$index < 4} {incr index} {
        [[$block findInst u_interp$index] findITerm core_clk] connect [$block findNet [dict get $leaf_nets $index]]
    }

    # Local trees, each behind a head buffer at its registers' centre. The
    # clock gates hang on a leaf themselves, because behind the local tree
    # their registers came 30 to 90 ps after the ungated ones. The region's
    # nineteen gates have a leaf of their own, which on the region's leaf
    # slowed it by 60 ps.
    set local_nets {}
    set flops [dict create]
    set gates [dict create]
    dict for {group members} $sinks {
        set leaf_net [dict get $leaf_nets [lindex [split $group _] 0]]
        set gate_net [expr {[string match region* $group] ? [dict get $leaf_nets gates] : $leaf_net}]
        set x 0.0
        set y 0.0
        set pins {}
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            set master [[$iterm getInst] getMaster]
            if {[string match ICG* [$master getName]]} {
                $iterm connect [$block findNet $gate_net]
                dict lappend gates $group [[$iterm getInst] getName]
                lappend local_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
            } elseif {[$master isSequential]} {
                lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        set head [new_buffer $pad_buffer clk_head_$group $leaf_net clknet_local_$group]
        place_at $head [expr {$x / [llength $members] / $dbu}] [expr {$y / [llength $members] / $dbu}]
        foreach iterm $members {
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [$block findNet clknet_local_$group]
            }
        }
        lappend local_nets clknet_local_$group
        dict set flops $group $pins
        puts "clock: group $group has [llength $members] top sinks"
    }
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -sink_clustering_size $cluster_size -dont_use_dummy_load \
        -sink_clustering_max_diameter $cluster_diameter -clk_nets [join $local_nets]
    set_propagated_clock [all_clocks]

    # Tree wire rule, on the nets that the run, tree and leaf buffers drive.
    # The tree builder's own leaf nets are named clknet_leaf_* as well and
    # keep the default rule.
    create_ndr -name clock_tree -spacing [list [join $tree_rule_layers :] *2]
    foreach inst $tree_insts {
        assign_ndr -ndr clock_tree -net [[[$inst findITerm Y] getNet] getName]
    }

    balance_clock_tree $flops $gates
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------
# Every register of the strip is brought to the latest of them. All leaves
# arrive together, so what is left is each partition's own insertion delay,
# taken from its view at each corner, against the local trees of the top.
# Pads of BUFx4 go in front of the head of each local tree, of each clock
# gate and, where a partition's insertion is shorter than the latest, of its
# clock pin. A pad is kept while it brings the worse of SS and FF nearer the
# goal, so no corner is balanced at the other's cost.
proc balance_clock_tree {flops gates} {
    global pinned_pads
    set block [ord::get_db_block]

    # Each partition's clock pin has a pad of its own, even where its branch
    # is the latest: the ECO stage's balance times each partition behind that
    # pad and makes it the pin pad cell (eco_balance.tcl). On groute-27 the
    # interpolators' branches were the latest, got no pad, and the ECO stage
    # stopped ("insertion: no pad drives u_interp0/core_clk").
    set pinned_pads {}
    foreach inst {u_gen u_interp0 u_interp1 u_interp2 u_interp3} {
        add_pad [[$block findInst $inst] findITerm core_clk]
        lappend pinned_pads $inst
    }
    estimate_parasitics -placement

    # Branches: the instance and clock pin that pads go in front of, and the
    # arrival that they set
    set branches [dict create]
    foreach {partition inst} {tuba_gen u_gen tuba_interp u_interp0 tuba_interp u_interp1
            tuba_interp u_interp2 tuba_interp u_interp3} {
        set insertion [list [view_insertion $partition slow] [view_insertion $partition fast]]
        puts [format "clock: %-9s insertion %.1f ps at SS, %.1f ps at FF" $inst {*}$insertion]
        dict set branches $inst [list $inst core_clk [list partition_arrival $inst/core_clk $insertion]]
    }
    dict for {group pins} $flops {
        dict set branches $group [list clk_head_$group A [list mean_arrival $pins]]
    }
    dict for {group names} $gates {
        foreach name $names {
            set pins [gated_sinks [[[$block findInst $name] findITerm GCLK] getNet]]
            if {[llength $pins] > 0} {
                dict set branches $name [list $name CLK [list mean_arrival $pins]]
            }
        }
    }

    # The goal is the latest branch at SS, with its arrival at FF. Each
    # branch first gets the count of pads that one pad's delay at each corner
    # gives, then is tuned a pad at a time where it still misses by more
    # than half a pad, because pads on one branch load a leaf that others
    # share.
    set goal {-1e9 0.0}
    set arrivals [dict create]
    dict for {name branch} $branches {
        set arrival [{*}[lindex $branch 2]]
        dict set arrivals $name $arrival
        puts [format "clock: %-40s unpadded %6.1f ps late SS, %6.1f ps early FF" $name {*}$arrival]
        if {[lindex $arrival 0] > [lindex $goal 0]} {
            set goal $arrival
            set reference $name
        }
    }
    puts [format "clock: goal %.1f ps late SS, %.1f ps early FF, from %s" {*}$goal $reference]

    set probe_name [lindex [lsort -real -index 1 [lmap {name arrival} $arrivals {list $name [lindex $arrival 0]}]] 0 0]
    lassign [dict get $branches $probe_name] inst pin probe
    add_pad [[$block findInst $inst] findITerm $pin]
    estimate_parasitics -placement
    lassign [{*}$probe] late early
    lassign [dict get $arrivals $probe_name] before_late before_early
    set step [list [expr {$late - $before_late}] [expr {$early - $before_early}]]
    remove_pad [[$block findInst $inst] findITerm $pin]
    puts [format "clock: one pad %.1f ps at SS, %.1f ps at FF" {*}$step]

    dict for {name branch} $branches {
        lassign $branch inst pin probe
        lassign [dict get $arrivals $name] late early
        set best 0
        set best_miss 1e9
        for {set count 0} {$count < 40} {incr count} {
            set miss [expr {max(abs($late + $count * [lindex $step 0] - [lindex $goal 0]),
                abs($early + $count * [lindex $step 1] - [lindex $goal 1]))}]
            if {$miss < $best_miss} {
                set best $count
                set best_miss $miss
            }
        }
        set iterm [[$block findInst $inst] findITerm $pin]
        for {set count 0} {$count < $best} {incr count} {
            add_pad $iterm
        }
        puts [format "clock: %-40s %2d pads" $name $best]
    }

    estimate_parasitics -placement
    set half [expr {[lindex $step 0] / 2.0}]
    dict for {name branch} $branches {
        lassign $branch inst pin probe
        lassign [pad_miss $probe $goal] late early
        if {max(abs($late), abs($early)) <= $half} continue
        set change [tune_branch $inst $pin $goal $probe]
        if {$change != 0} {
            puts [format "clock: %-40s %+d pads" $name $change]
        }
    }

    # A BUFx2 takes about half a pad's delay and closes what a whole pad
    # cannot.
    global fine_pad
    estimate_parasitics -placement
    dict for {name branch} $branches {
        lassign $branch inst pin probe
        lassign [pad_miss $probe $goal] late early
        if {max(abs($late), abs($early)) <= $half / 2.0 || ($late > 0 && $early > 0)} continue
        set iterm [[$block findInst $inst] findITerm $pin]
        set worse [expr {max(abs($late), abs($early))}]
        add_pad $iterm $fine_pad
        estimate_parasitics -placement
        lassign [pad_miss $probe $goal] late early
        if {max(abs($late), abs($early)) < $worse} {
            puts [format "clock: %-40s +1 fine pad" $name]
        } else {
            remove_pad $iterm
            estimate_parasitics -placement
        }
    }

    estimate_parasitics -placement
    set late {}
    set early {}
    dict for {name branch} $branches {
        set arrival [{*}[lindex $branch 2]]
        lappend late [lindex $arrival 0]
        lappend early [lindex $arrival 1]
        puts [format "clock: %-40s %6.1f ps late SS, %6.1f ps early FF" $name {*}$arrival]
    }
    puts [format "clock: branches %.1f to %.1f ps late SS, %.1f to %.1f ps early FF" \
        [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}

# Clock pins behind a gated net, through any buffers of its tree.
proc gated_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend pins {*}[gated_sinks [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [$inst getName]/CLK
        }
    }
    return $pins
}

proc pad_miss {measure goal} {
    lassign [{*}$measure] late early
    lassign $goal goal_late goal_early
    return [list [expr {$late - $goal_late}] [expr {$early - $goal_early}]]
}

proc add_pad {iterm {master ""}} {
    global pad_buffer pad_count
    if {$master eq ""} {
        set master $pad_buffer
    }
    set block [ord::get_db_block]
    set feed [$iterm getNet]
    set pad  [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_pad_[incr pad_count]]
    set link [odb::dbNet_create $block clknet_pad_$pad_count]
    $link setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $link
    $iterm connect $link
    lassign [$iterm getAvgXY] found x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
}

# Counts the pads in a row in front of a clock input.
proc pads_in_front {iterm} {
    set count 0
    set pin $iterm
    while 1 {
        set driver ""
        foreach other [[$pin getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} {
            return $count
        }
        incr count
        set pin [$driver findITerm A]
    }
}

# Takes out the pad in front of a clock input, if there is one.
proc remove_pad {iterm} {
    set net [$iterm getNet]
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set pad [$other getInst]
        if {![string match clk_pad_* [$pad getName]]} {
            return 0
        }
        set feed [[$pad findITerm A] getNet]
        $iterm disconnect
        $iterm connect $feed
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        return 1
    }
    return 0
}

# Adds or takes out pads in front of an instance's clock input while that
# brings the worse of its SS and FF misses nearer the goal, and returns the
# change in pads.
proc tune_branch {inst_name pin_name goal measure {master ""}} {
    global pinned_pads
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    set change 0
    estimate_parasitics -placement
    while {abs($change) < 40} {
        lassign [pad_miss $measure $goal] late early
        set worse [expr {max(abs($late), abs($early))}]
        if {$late < 0 || $early < 0} {
            add_pad $iterm $master
            set step 1
        } elseif {$inst_name in $pinned_pads && [pads_in_front $iterm] <= 1} {
            break
        } elseif {[remove_pad $iterm]} {
            set step -1
        } else {
            break
        }
        estimate_parasitics -placement
        lassign [pad_miss $measure $goal] late early
        if {max(abs($late), abs($early)) < $worse} {
            incr change $step
            continue
        }
        if {$step > 0} {
            remove_pad $iterm
        } else {
            add_pad $iterm $master
        }
        estimate_parasitics -placement
        break
    }
    return $change
}
