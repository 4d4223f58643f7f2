# ==============================================================================
# clock.tcl : interpolator clock tree settings
# ==============================================================================

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_size      20
set cluster_diameter  40

# SRAM clock pins
set sram_clock_pin    clk
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead   30

# Legalizing the hold buffers
set repair_displacement {27 27}

# ------------------------------------------------------------------------------
# Tree mending
# ------------------------------------------------------------------------------
# The tree builder left u_input.tile_data[93] (x 0.3 um) on a leaf 86 um
# east (route-15), which gave that clock pin 71 ps of slew at TT, and clocked
# its west branches late. Both are mended once the tree is built, before the
# SRAM pins are hung on it.
set branch_late 20

# The clock is routed on M3 and M4 (route-15: no clock wire on M5), while the
# stages estimate clock wires as M5, which read the west branch 30 ps earlier
# than its extraction. The mending and the estimates after it use the
# clock's own layers.
set clock_wire_layers {M3 M4}

# The net just below the clock port on a buffered branch, or empty behind a
# gate, so that the register tree and the clock-gate tree are told apart.
proc tree_top {net} {
    set top ""
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
            return ""
        }
        set top $net
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$top eq "" ? "" : [$top getName]}]
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Leaf buffers of the register tree: clock buffers that drive flops and no
# clock gate.
proc register_leaves {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set flops 0
        set gates 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^ICG} [$master getName]]} {
                incr gates
            } elseif {[$master isSequential]} {
                incr flops
            }
        }
        if {$flops > 0 && $gates == 0 && [tree_top $net] ne ""} {
            lappend leaves $inst
        }
    }
    return $leaves
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each leaf buffer's registers, by the buffer that drives the leaf.
proc branch_leaves {} {
    set branches [dict create]
    foreach leaf [register_leaves] {
        set parent [clock_driver [[$leaf findITerm A] getNet]]
        if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} continue
        dict lappend branches [$parent getName] $leaf
    }
    return $branches
}

# Each register's clock arrival at the slow corner, midway between early
# and late, and their mean, as the port budgets count them.
proc register_arrivals {} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set arrivals [dict create]
    dict for {pin corners} $pins {
        dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
    }
    return [list $arrivals [dict get $means slow]]
}

# The offset from the mean of the leaf whose registers lie farthest from it.
proc branch_offset {leaves arrivals mean} {
    set worst 0.0
    foreach leaf $leaves {
        set sum 0.0
        set count 0
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            set name [[$iterm getInst] getName]
            if {[$iterm isOutputSignal] || ![dict exists $arrivals $name]} continue
            set sum [expr {$sum + [dict get $arrivals $name]}]
            incr count
        }
        if {$count == 0} continue
        set offset [expr {$sum / $count - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# A branch with a leaf whose registers are clocked later than the mean
# register by more than branch_late (ps) is hung one level up, on the net in
# front of its parent buffer, and kept there if that brings its farthest
# leaf nearer the mean; the latest goes first. The tree builder's west
# branches were the latest (route-15: clkbuf_3_1__f_core_clk_regs drove 18
# leaves, whose registers were clocked up to 64 ps after the mean at SS),
# and the port registers at the west edge are on them.
proc hoist_late_branches {} {
    global branch_late
    set block [ord::get_db_block]
    set tried {}
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        lassign [register_arrivals] arrivals mean
        set latest ""
        set lateness [expr {$branch_late * 1e-12}]
        dict for {name group} [branch_leaves] {
            set offset [branch_offset $group $arrivals $mean]
            if {$round == 0} {
                puts [format "clock: %s drives %d leaves, farthest %+.1f ps from the mean" $name \
                    [llength $group] [expr {$offset * 1e12}]]
            }
            if {$name in $tried} continue
            if {$offset > $lateness} {
                set latest $name
                set lateness $offset
            }
        }
        if {$latest eq ""} break
        lappend tried $latest
        set branch [$block findInst $latest]
        set input  [$branch findITerm A]
        set net    [$input getNet]
        set parent [clock_driver $net]
        if {$parent eq "" || ![regexp {^BUF} [[$parent getMaster] getName]]} continue
        set above [[$parent findITerm A] getNet]
        $input disconnect
        $input connect $above
        estimate_parasitics -placement
        lassign [register_arrivals] arrivals mean
        set offset [branch_offset [dict get [branch_leaves] $latest] $arrivals $mean]
        if {abs($offset) >= $lateness} {
            $input disconnect
            $input connect $net
            puts [format "clock: %s kept on %s (%+.1f ps, %+.1f ps on %s)" $latest [$net getName] \
                [expr {$lateness * 1e12}] [expr {$offset * 1e12}] [$above getName]]
            continue
        }
        puts [format "clock: %s hung on %s, farthest leaf %+.1f ps before and %+.1f ps after" $latest \
            [$above getName] [expr {$lateness * 1e12}] [expr {$offset * 1e12}]]
    }
}

# A register farther than the cluster diameter from its leaf buffer moves to
# the nearest leaf buffer of the same tree.
proc gather_far_sinks {} {
    global cluster_diameter
    set block  [ord::get_db_block]
    set dbu    [expr {double([$block getDbUnitsPerMicron])}]
    set reach  [expr {$cluster_diameter * $dbu}]
    set leaves [register_leaves]
    set places {}
    foreach leaf $leaves {
        lappend places [list $leaf [inst_centre $leaf] [tree_top [[$leaf findITerm Y] getNet]]]
    }
    set moved 0
    foreach entry $places {
        lassign $entry leaf centre top
        lassign $centre lx ly
        set net [[$leaf findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            if {![[$sink getMaster] isSequential] || [[$sink getMaster] isBlock]} continue
            lassign [inst_centre $sink] sx sy
            set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
            if {$distance <= $reach} continue
            set best $leaf
            set best_distance $distance
            foreach other $places {
                lassign $other candidate place other_top
                if {$other_top ne $top} continue
                lassign $place cx cy
                set gap [expr {abs($sx - $cx) + abs($sy - $cy)}]
                if {$gap < $best_distance} {
                    set best $candidate
                    set best_distance $gap
                }
            }
            if {$best eq $leaf} continue
            $iterm disconnect
            $iterm connect [[$best findITerm Y] getNet]
            puts [format "clock: %s moved from %s (%.1f um) to %s (%.1f um)" [$sink getName] [$leaf getName] \
                [expr {$distance / $dbu}] [$best getName] [expr {$best_distance / $dbu}]]
            incr moved
        }
    }
    puts "clock: $moved registers moved to a nearer leaf"
}

# The tree builder gives the top nets of every tree a wire rule of double
# spacing. The 24 element clock gates, their root buffers and the 48 buffers
# below them stand in one cluster of about 22 by 6 um inside the lanes' rows,
# so their top nets cross the M5 strap pairs there on M3 and M4, between the
# supply via stacks at every rail. No M3 track between a pair's two stacks
# keeps 36 nm from both, and the rule halves the M4 tracks across a pair.
# route-16 kept three markers there from its 8th pass to its 16th, so the
# nets below a clock gate keep the default rule.
proc clear_gated_rules {} {
    set cleared 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
        set nets [list [[$inst findITerm GCLK] getNet]]
        while {[llength $nets] > 0} {
            set net  [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                incr cleared
            }
            foreach iterm [$net getITerms] {
                set buffer [$iterm getInst]
                if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
                lappend nets [[$buffer findITerm Y] getNet]
            }
        }
    }
    puts "clock: $cleared nets below clock gates keep the default wire rule"
}

proc mend_clock_tree {} {
    global clock_wire_layers
    set_wire_rc -clock -layers $clock_wire_layers
    set_propagated_clock [all_clocks]
    clear_gated_rules
    gather_far_sinks
    hoist_late_branches
}

# ------------------------------------------------------------------------------
# Port budget reference
# ------------------------------------------------------------------------------
# The constraints take the register nearest the mean clock arrival as the
# reference of every port budget when they are read, and each stage reads
# them before it has parasitics. On route-15 the final stage's reference was
# chosen on a clock without wires and was clocked 19 ps after the mean at FF,
# so the flow read the input hold paths 15 ps better than sign-off. The
# stages call this once their parasitics are in: the constraints are read
# again, and the parasitics after them, because a load that the constraints
# set is timed wrongly until the parasitics are read again.
proc refresh_port_reference {source} {
    global design
    if {!$::clock_tree_built} return
    array unset ::clock_arrival::chosen
    read_sdc constraints/$design.func.sdc
    set_propagated_clock [all_clocks]
    if {$source in {placement global_routing}} {
        set_wire_rc -clock -layers $::clock_wire_layers
        estimate_parasitics -$source
    } else {
        foreach corner {slow fast} {
            read_spef -corner $corner $source
        }
    }
    foreach key [array names ::clock_arrival::chosen] {
        puts "reference: port budgets count from [lindex [split $key ,] 1] ($source)"
    }
}
