# ==============================================================================
# eco.tcl : threshold swaps and repair on the routed database
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/clock_sinks.tcl
source $flow_dir/lib/fill.tcl
source $flow_dir/$level/clock.tcl

# A level's settings for the stage (eco_settings.tcl), read by every step
if {[file exists $flow_dir/$level/eco_settings.tcl]} {
    source $flow_dir/$level/eco_settings.tcl
}

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------
# A level may ask for a second round (eco_rounds 2), which runs every step
# again on the first round's result: its swaps and repair then read the
# extraction of the stage's own routes and buffers, where the first round's
# read the route stage's. On route-20 eco-2 the first round's slew repair
# had seen 41.2 fF on the net from input5318 to u_ingress.beat_data[19], and
# its own routes gave that net 53.1 fF, 355.8 ps of slew and setup -76.0 ps
# at final. Round 2 starts from a copy of round 1's database and takes its
# router markers from the last report of round 1's apply step (the reopen
# step's markers, on nets that the opens step found, are not among them).
set eco_round  [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
if {$eco_round > $eco_rounds} {
    puts "eco round $eco_round: the level asks for $eco_rounds"
    exit
}
if {$eco_round == 1} {
    set eco_source  5_route
    set eco_markers $build_dir/route_drc.rpt
    set eco_tag     ""
} else {
    set eco_source  5_eco_round[expr {$eco_round - 1}]
    set eco_markers $build_dir/eco_round[expr {$eco_round - 1}]_drc.rpt
    set eco_tag     _round$eco_round
    if {$::env(ECO_STEP) eq "plan"} {
        file copy -force $build_dir/5_eco.odb $build_dir/$eco_source.odb
        file copy -force $build_dir/eco_drc.rpt $eco_markers
    }
}

# ------------------------------------------------------------------------------
# Partition insertion
# ------------------------------------------------------------------------------
# A level that balances its clock again here (eco_balance, eco_balance.tcl)
# needs each partition's clock insertion behind its pin pad, which its views
# do not give. It is read by sta from flat timing of the plan step's netlist
# and extraction with each partition's routed netlist and parasitics, one
# corner a session (insertion.tcl), so this step follows the plan.
set insertion_file $build_dir/eco_insertion.txt
if {$::env(ECO_STEP) eq "insertion"} {
    file delete -force $insertion_file
    if {![info exists eco_balance] || !$eco_balance || $eco_round > 1} {
        puts "eco insertion: the level does not balance its clock in this round"
        exit
    }
    read_db $build_dir/$eco_source.odb
    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $eco_balance_partitions} {
            lappend partitions [$inst getName] [[$inst getMaster] getName]
        }
    }
    set ::env(PARTITIONS) $partitions
    set ::env(PARTITION_ROOT) [file dirname $build_dir]
    set ::env(TOP_NETLIST) $build_dir/5_eco_before.v
    set ::env(TOP_SPEF) $build_dir/5_eco_before.spef
    set ::env(PIN_PAD) $eco_pin_pad
    set figures [dict create]
    foreach corner {slow fast} {
        set ::env(CORNER) $corner
        set output [exec sta -no_init -threads $::env(THREADS) -exit $flow_dir/lib/insertion.tcl 2>@1]
        foreach {inst level} $partitions {
            if {![regexp -line "^insertion $inst $corner (\\S+) (\\S+) (\\S+) (\\d+)\$" \
                    $output -> pad chained wire count]} {
                error "eco insertion: no figure for $inst at $corner:\n$output"
            }
            dict lappend figures $inst $pad $count $chained $wire
        }
    }
    set lines {}
    dict for {inst values} $figures {
        lassign $values pad count late_chained late_wire - - early_chained early_wire
        lappend lines [list $inst $pad $count $late_chained $late_wire $early_chained $early_wire]
        puts [format "eco insertion: %-9s behind %s %.1f ps late SS, %.1f ps early FF (%.1f and %.1f on the leaf wire) over %d registers" \
            $inst $pad $late_chained $early_chained $late_wire $early_wire $count]
    }
    set handle [open $insertion_file w]
    puts $handle [join $lines \n]
    close $handle
    exit
}

# ------------------------------------------------------------------------------
# Nets without a wire or a global route
# ------------------------------------------------------------------------------
# Signal nets with two pins or more
proc routed_signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

# Names of those with no wire
proc bare_nets {} {
    set names {}
    foreach net [routed_signal_nets] {
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# The incremental global router lays only the nets whose pins change after
# global_route -start_incremental, so a net made earlier in the session has
# no guide, and the detailed router gives it no wire. Called after
# -start_incremental, this joins one pin of each net without guides again,
# which puts the net on the router's list, and returns the nets' names.
proc guide_bare_nets {} {
    set names {}
    foreach net [routed_signal_nets] {
        if {[llength [$net getGuides]] > 0} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > 0} {
            set iterm [lindex $iterms 0]
            $iterm disconnect
            $iterm connect $net
        } else {
            set bterm [lindex [$net getBTerms] 0]
            $bterm disconnect
            $bterm connect $net
        }
        lappend names [$net getName]
    }
    return $names
}

# The incremental router gives no guide to a net whose pins lie in one or
# two neighbouring cells of its grid (two pads of a chain side by side). Called
# after global_route -end_incremental, this gives each net still without
# guides a guide on M1 to M3 over the grid cells that hold its pins, as the
# full global route does for such a net, and returns the nets' names.
proc guide_local_nets {} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set grid  [$block getGCellGrid]
    set xs    [$grid getGridX]
    set ys    [$grid getGridY]
    set die   [$block getDieArea]
    set names {}
    foreach net [routed_signal_nets] {
        if {[llength [$net getGuides]] > 0} continue
        set box ""
        foreach iterm [$net getITerms] {
            set pin [$iterm getBBox]
            if {$box eq ""} {
                set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
                    [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
            }
        }
        if {$box eq "" || [llength [$net getBTerms]] > 0} {
            error "eco: [$net getName] has no guide and is not a net between cells"
        }
        lassign $box x0 y0 x1 y1
        set gx0 [$die xMin]; set gx1 [$die xMax]
        foreach x $xs { if {$x <= $x0} { set gx0 $x } }
        foreach x [lreverse $xs] { if {$x >= $x1} { set gx1 $x } }
        set gy0 [$die yMin]; set gy1 [$die yMax]
        foreach y $ys { if {$y <= $y0} { set gy0 $y } }
        foreach y [lreverse $ys] { if {$y >= $y1} { set gy1 $y } }
        set rect [odb::Rect x $gx0 $gy0 $gx1 $gy1]
        foreach {layer via term} {M1 M2 1  M2 M2 0  M2 M3 0  M3 M3 0} {
            set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $rect 0]
            $guide setIsConnectedToTerm $term
        }
        lappend names [$net getName]
    }
    return $names
}

# ------------------------------------------------------------------------------
# Opens left by the router
# ------------------------------------------------------------------------------
# The router repairs its markers by laying again any wire in a marked tile,
# and it does not report an open. On route-17 its ECO pass left the input of
# clk_pad_108 off clknet_leaf_gates, which fed two gated clocks of the word
# gather and gave 61 false hold misses at FF. So the stage's result is
# extracted in a session of its own (extraction drops the router's patches),
# each net whose resistor network leaves a pin unjoined is listed, and a
# last session lays those nets again along their guides. Extraction writes
# no entry for a net without a wire, so the database's signal nets with two
# pins or more and no wire are listed as well; the last session gives any
# of them without guides a global route first, and stops if one is still
# without a wire.
set opens_list $build_dir/eco_opens.txt
if {$::env(ECO_STEP) eq "opens"} {
    read_db $build_dir/5_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_eco_check.spef
    set names [lsearch -all -inline -not [split [exec python3 $flow_dir/lib/spef_opens.py $build_dir/5_eco_check.spef] \n] {}]
    set bare [bare_nets]
    foreach name $bare {
        if {$name ni $names && [string map {\\ {}} $name] ni $names} {
            lappend names $name
        }
    }
    set handle [open $opens_list w]
    puts -nonewline $handle [join $names \n]
    close $handle
    puts "eco opens: [llength $names] nets ([llength $bare] with no wire): [join $names { }]"
    exit
}
if {$::env(ECO_STEP) eq "reopen"} {
    set handle [open $opens_list]
    set names [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    if {[llength $names] == 0} {
        puts "eco reopen: no open net"
        exit
    }
    open_stage 5_eco
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
            error "eco reopen: no net $name"
        }
        lappend nets $net
    }
    # A net without guides gets a global route first.
    set unguided [lmap net $nets {
        if {[llength [$net getGuides]] > 0} continue
        set net
    }]
    if {[llength $unguided] > 0} {
        set clock_bottom [expr {[info exists clock_bottom_layer] ? $clock_bottom_layer : "M4"}]
        set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom-$top_routing_layer
        global_route -start_incremental
        set guided [guide_bare_nets]
        global_route -end_incremental
        puts "eco reopen: [llength $guided] nets without guides given a global route: [join $guided { }]"
        set local [guide_local_nets]
        puts "eco reopen: [llength $local] nets guided over their pins' grid cells: [join $local { }]"
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # In a session of its own the router's repair passes chased 75 to 77
    # markers on the rest of route-17's ECO result, which the router had
    # left clean in the apply session, and did not converge in two passes
    # (20 minutes), so the open nets get the initial pass and one repair
    # pass only. Sign-off's routing check judges the result.
    detailed_route \
        -droute_end_iter 1 \
        -output_drc $build_dir/eco_reopen_drc.rpt -verbose 1
    count_markers $build_dir/eco_reopen_drc.rpt "eco reopen: [llength $names] nets laid again,"
    set bare [bare_nets]
    if {[llength $bare] > 0} {
        error "eco reopen: [llength $bare] nets still have no wire: [join $bare { }]"
    }
    save_stage 5_eco
    exit
}

open_stage $eco_source

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------
# A cell of another threshold has the same layout apart from its implant, so
# swapping it on a setup path leaves every wire in place. Each round moves the
# cells of the failing paths one step faster (R to L, L to SL), and a swap
# that breaks hold is taken back.
# The scan flops are barred from repair (SDF*), so a level swaps its
# registers only if it asks (eco_swap_registers).
proc faster_cell {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            set register [expr {[info exists ::eco_swap_registers] && $::eco_swap_registers
                                && [string match SDFH* $name]}]
            # A level may let the hold repair's delay cells, which no repair
            # may add, take a faster threshold in place (eco_swap_hold_cells).
            set hold_cell [expr {[info exists ::eco_swap_hold_cells] && $::eco_swap_hold_cells
                                 && [string match HB* $name]}]
            foreach pattern $::dont_use_cells {
                if {!$register && !$hold_cell && [string match $pattern $name]} { return "" }
            }
            set cells [get_lib_cells -quiet */$name]
            if {[llength $cells] > 0} { return $name }
        }
    }
    return ""
}

# The swaps aim 5 ps past zero, because sign-off's extraction reads a few
# picoseconds off the flow's. A level may aim further (eco_setup_margin).
proc swap_for_setup {chosen} {
    set setup_margin [expr {[info exists ::eco_setup_margin] ? $::eco_setup_margin : 5.0}]
    set swapped 0
    set hold_floor [expr {min(0.0, [worst_slack -min])}]
    for {set round 0} {$round < 12} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin -sort_by_slack]
        if {[llength $ends] == 0} break
        set instances {}
        foreach end $ends {
            set pins [[$end path] pins]
            # A level may keep the clock network out of the swaps
            # (eco_swap_clock 0): a faster buffer on a launch clock path
            # moves every register behind it, and on route-20 eco-1 18 of
            # the strip's 34 swaps were clock buffers, among them the west
            # half of its H-tree, which the tree stage had balanced.
            # The path's pins run from its endpoint back to the clock source,
            # so the data part ends at the startpoint.
            if {[info exists ::eco_swap_clock] && !$::eco_swap_clock} {
                set start [get_full_name [get_property $end startpoint]]
                set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
                if {$index < 0} {
                    error "eco: no startpoint $start on its own path"
                }
                set pins [lrange $pins 0 $index]
            }
            foreach pin $pins {
                if {[get_property $pin direction] ne "output"} continue
                set instance [get_cells -quiet -of_objects $pin]
                if {[llength $instance] == 0} continue
                dict set instances [get_full_name $instance] 1
            }
        }
        set changes 0
        foreach name [dict keys $instances] {
            set instance [get_cells $name]
            set master [get_property $instance ref_name]
            set faster [faster_cell $master]
            if {$faster eq ""} continue
            replace_cell $instance [lindex [get_lib_cells */$faster] 0]
            if {[worst_slack -min] < $hold_floor} {
                replace_cell $instance [lindex [get_lib_cells */$master] 0]
                continue
            }
            dict set chosen $name $faster
            incr changes
        }
        if {$changes == 0} break
        incr swapped $changes
        puts [format "eco: round %d swapped %d cells, wns %.1f ps" $round $changes [worst_slack -max]]
    }
    puts "eco: $swapped threshold swaps"
    return $chosen
}

# A level may name partition pins whose part outside the partition has a
# budget tighter than the slack through them shows (eco_fast_pin_drivers).
# The register that launches each such pin, and the buffers and inverters
# between it and the pin, take the fastest threshold.
proc swap_pin_drivers {chosen} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::eco_fast_pin_drivers {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set net [$iterm getNet]
            while {$net ne "NULL"} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq ""} break
                set master [[$driver getMaster] getName]
                set fastest $master
                while {[set faster [faster_cell $fastest]] ne ""} {
                    set fastest $faster
                }
                if {$fastest ne $master} {
                    $driver swapMaster [[ord::get_db] findMaster $fastest]
                    dict set chosen [$driver getName] $fastest
                    puts "eco: [$driver getName] before [$inst getName]/$pin made $fastest"
                }
                if {[[$driver getMaster] isSequential] || ![regexp {^(BUF|INV)} $master]} break
                set net [[$driver findITerm A] getNet]
            }
        }
    }
    return $chosen
}

# ------------------------------------------------------------------------------
# Applying the swaps
# ------------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so the swaps are
# chosen in one session and applied to the routed database in a second.
set swaps $build_dir/5_eco$eco_tag.swaps
if {$::env(ECO_STEP) eq "apply"} {
    set block [ord::get_db_block]
    set handle [open $swaps]
    foreach line [split [string trim [read $handle]] \n] {
        if {$line eq ""} continue
        lassign $line name master
        set instance [$block findInst $name]
        # The database keeps a netlist name's bus brackets escaped, and the
        # timer's names drop the escapes (a tree buffer named after
        # u_element_table.entry[16].entry_clk).
        if {$instance eq "NULL"} {
            set instance [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$instance eq "NULL"} {
            error "eco: no instance $name in the routed database"
        }
        $instance swapMaster [[ord::get_db] findMaster $master]
    }
    close $handle
    source $flow_dir/lib/eco_repair.tcl
    save_stage 5_eco
    exit
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco${eco_tag}_before.spef
write_verilog $build_dir/5_eco${eco_tag}_before.v
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_eco${eco_tag}_before.spef
}
# A level may read its port budgets' reference again on the extraction
# (refresh_port_reference in its clock file).
if {[info procs refresh_port_reference] ne ""} {
    refresh_port_reference $build_dir/5_eco${eco_tag}_before.spef
}
report_stage $eco_source

set chosen [swap_for_setup {}]
if {[info exists eco_fast_pin_drivers]} {
    set chosen [swap_pin_drivers $chosen]
}
report_stage 5_eco$eco_tag
report_vt_mix

set handle [open $swaps w]
dict for {name master} $chosen {
    puts $handle [list $name $master]
}
close $handle
