# ==============================================================================
# clock.tcl : strip top clock trunk and tree settings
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

# The electrical repair on global-route parasitics had not ended its first
# pass after 18 minutes, so the repair made before global routing stands.
set groute_repair 0

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# The clock runs from its west pin along the channel under the generator to
# a tap in the top logic region, then east through the channels with one tap
# in each. The port buffer is a tap too, for the port registers beside the
# west pins. A tap drives its partition's clock pin and, through a chain of
# pads, the local tree of the top registers around it. The taps are one
# interpolator pitch apart, 134 ps on the trunk, so pads in front of every
# partition's clock pin and behind every local tree bring all registers of
# the strip to the latest of them: a partition's registers at its pin's
# arrival plus the insertion delay that its view gives. Port registers on the
# west and north edges are then clocked together.
set trunk_buffer BUFx12f_ASAP7_75t_L
set pad_buffer   BUFx4_ASAP7_75t_L

# Midpoint of the view's earliest and latest register clock arrival
proc view_insertion {partition} {
    set handle [open $::build_dir/../$partition/views/${partition}_slow.lib]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"" \
                $text -> value]} {
            error "clock: no $kind in the slow view of $partition"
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

proc median_arrival {pins {property arrival_max_rise}} {
    set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] $property}]]
    return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc build_clock_trunk {} {
    global trunk_buffer pad_buffer clock_root_buffer clock_buffers cluster_size cluster_diameter
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set root  [[$block findBTerm core_clk] getNet]

    # Tap places
    set gen_box [[$block findInst u_gen] getBBox]
    set west_edges {}
    set pin_y {}
    for {set index 0} {$index < 4} {incr index} {
        set inst [$block findInst u_interp$index]
        lappend west_edges [expr {[[$inst getBBox] xMin] / double($dbu)}]
        lassign [[$inst findITerm core_clk] getAvgXY] found x y
        lappend pin_y [expr {$y / double($dbu)}]
    }
    lassign [[[$block findInst u_gen] findITerm core_clk] getAvgXY] found gen_x gen_y
    set gen_x [expr {$gen_x / double($dbu)}]
    set gen_y [expr {$gen_y / double($dbu)}]
    lassign [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox] port_box
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

    # Sinks by tap: each lane's station on the tap of its channel, the port
    # registers along the channel under the generator on a tap at the clock
    # port, and every other register on the region's tap. Assigned by place
    # alone, the gain converter straddled the region's tap and the first
    # channel's, and its inner paths missed hold by 126 ps at FF. On the
    # region's tree, the port registers 190 um west came 140 ps late.
    set west_limit [expr {[$gen_box xMax] / double($dbu) - 12.0}]
    set sinks [dict create west {} region {} 0 {} 1 {} 2 {} 3 {}]
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            $iterm disconnect
            continue
        }
        set tap region
        if {[lindex [$inst getLocation] 0] / double($dbu) < $west_limit} {
            set tap west
        }
        regexp {^g_lane\\\[(\d+)\\\]\.} [$inst getName] -> tap
        dict lappend sinks $tap [list $iterm [$inst getName]/[[$iterm getMTerm] getName]]
        $iterm disconnect
    }

    # Trunk buffers
    set buffer [new_buffer $trunk_buffer clk_trunk_port core_clk clknet_trunk_port]
    place_at $buffer 3.0 $port_y
    set buffer [new_buffer $trunk_buffer clk_trunk_region clknet_trunk_port clknet_tap_region]
    place_at $buffer [expr {$gen_x + 2.0}] $gen_y
    [[$block findInst u_gen] findITerm core_clk] connect [$block findNet clknet_tap_region]
    set previous clknet_tap_region
    for {set index 0} {$index < 4} {incr index} {
        set buffer [new_buffer $trunk_buffer clk_trunk_$index $previous clknet_tap_$index]
        place_at $buffer [expr {[lindex $west_edges $index] - 5.0}] [lindex $pin_y $index]
        [[$block findInst u_interp$index] findITerm core_clk] connect [$block findNet clknet_tap_$index]
        set previous clknet_tap_$index
    }

    # Local trees, each behind its first pad buffer
    set feeds [dict create west clknet_trunk_port region clknet_tap_region]
    for {set index 0} {$index < 4} {incr index} {
        dict set feeds $index clknet_tap_$index
    }
    set sinks [dict filter $sinks script {tap members} {expr {[llength $members] > 0}}]
    set local_nets {}
    dict for {tap members} $sinks {
        set buffer [new_buffer $pad_buffer clk_pad_${tap}_0 [dict get $feeds $tap] clknet_local_$tap]
        set first [[lindex $members 0 0] getInst]
        lassign [$first getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach member $members {
            [lindex $member 0] connect [$block findNet clknet_local_$tap]
        }
        lappend local_nets clknet_local_$tap
        puts "clock: tap $tap drives [llength $members] top sinks"
    }
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend local_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_enable -sink_clustering_size $cluster_size -dont_use_dummy_load \
        -sink_clustering_max_diameter $cluster_diameter -clk_nets [join $local_nets]
    set_propagated_clock [all_clocks]

    # Pads. Every register of the strip, the top's and the partitions', is
    # brought to the latest of them: the top registers by pads behind their
    # tap, each partition by pads in front of its clock pin.
    set taps {}
    dict for {tap members} $sinks {
        if {$tap eq "west"} {
            set partition ""
            set pin ""
        } elseif {$tap eq "region"} {
            set partition tuba_gen
            set pin u_gen/core_clk
        } else {
            set partition tuba_interp
            set pin u_interp$tap/core_clk
        }
        set flops {}
        foreach member $members {
            set master [[[lindex $member 0] getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend flops [lindex $member 1]
            }
        }
        set insertion [expr {$partition eq "" ? 0.0 : [view_insertion $partition]}]
        lappend taps [list $tap $pin $insertion $flops]
    }

    estimate_parasitics -placement
    set goal 0.0
    foreach entry $taps {
        lassign $entry tap pin insertion flops
        set goal [expr {max($goal, [median_arrival $flops])}]
        if {$pin ne ""} {
            set goal [expr {max($goal, [pin_arrival $pin] + $insertion)}]
        }
    }

    foreach entry $taps {
        lassign $entry tap pin insertion flops
        set local_pads [pad_branch clk_pad_${tap}_0 A clk_delay_$tap $goal [list median_arrival $flops]]
        puts [format "clock: tap %-6s %2d pads, registers at %.1f ps" $tap $local_pads [median_arrival $flops]]
        if {$pin eq ""} continue
        set inst [lindex [split $pin /] 0]
        set pin_pads [pad_branch $inst core_clk clk_pin_pad_$tap [expr {$goal - $insertion}] \
            [list pin_arrival $pin]]
        puts [format "clock: tap %-6s %2d pads at %s, at %.1f ps plus %.1f ps inside" \
            $tap $pin_pads $pin [pin_arrival $pin] $insertion]
    }

    # The tree builder does not balance the branches behind clock gates
    # against the rest, and left them up to 160 ps early. Each gate's clock
    # input is padded until its registers come to the same goal.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[llength [gated_sinks [[$inst findITerm GCLK] getNet]]] == 0} continue
        incr gates [expr {[pad_branch [$inst getName] CLK clk_gate_pad_$gates $goal \
            [list gated_median [$inst getName]]] > 0}]
    }
    puts [format "clock: every register aimed at %.1f ps, %d gates padded" $goal $gates]

    # The pads are set at SS. Early arrivals at FF show what hold repair
    # is left with between taps.
    estimate_parasitics -placement
    foreach entry $taps {
        lassign $entry tap pin insertion flops
        puts [format "clock: tap %-6s registers at %.1f ps late SS, %.1f ps early FF" $tap \
            [median_arrival $flops] [median_arrival $flops arrival_min_rise]]
    }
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

proc gated_median {inst_name} {
    set net [[[[ord::get_db_block] findInst $inst_name] findITerm GCLK] getNet]
    return [median_arrival [gated_sinks $net]]
}

proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Adds BUFx4 pads in front of an instance's clock input until the measure
# comes within half a pad of the goal, and returns how many it added.
proc pad_branch {inst_name pin_name prefix goal measure} {
    global pad_buffer
    set block [ord::get_db_block]
    set count 0
    set step  25.0
    estimate_parasitics -placement
    set value [{*}$measure]
    while {$value + $step / 2.0 < $goal && $count < 40} {
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set feed  [$iterm getNet]
        set pad   [odb::dbInst_create $block [[ord::get_db] findMaster $pad_buffer] ${prefix}_$count]
        set link  [odb::dbNet_create $block ${prefix}_net_$count]
        $link setSigType CLOCK
        $iterm disconnect
        [$pad findITerm A] connect $feed
        [$pad findITerm Y] connect $link
        $iterm connect $link
        lassign [$iterm getAvgXY] found x y
        $pad setLocation $x $y
        $pad setPlacementStatus PLACED
        incr count
        estimate_parasitics -placement
        set before $value
        set value [{*}$measure]
        set step [expr {max($value - $before, 5.0)}]
    }
    return $count
}
