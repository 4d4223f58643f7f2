# ==============================================================================
# eco_repair.tcl : slew and hold repair with incremental routing
# ==============================================================================

# Sourced by eco.tcl after the swaps, on the routed database. Only the nets
# whose pins were added, resized or moved lose their wires, and the router
# lays those again around every untouched route.
set block [ord::get_db_block]
set eco_spef $build_dir/5_eco${eco_tag}_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_spef
}
if {[info procs refresh_port_reference] ne ""} {
    refresh_port_reference $build_dir/5_eco${eco_tag}_before.spef
}

# A threshold swap keeps the layout, so it does not count as a change here.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] {} name
    return $name
}

set before {}
foreach instance [$block getInsts] {
    dict set before [$instance getName] [list {*}[$instance getLocation] [footprint [$instance getMaster]]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Sign-off reads hold about 8 ps and slew a few percent worse than the flow's
# extraction of the same routes, so both are repaired with margin. Hold repair
# keeps setup and sees the shift paths as well. It uses buffers, not the
# kit's delay cells, because those are 2.7 times slower at SS than at FF and
# left input paths short of setup (route-11: tw_data[105], two HB4xp67
# taking 220 ps at SS for 80 ps at FF).
if {![info exists eco_hold_margin]} {
    set eco_hold_margin [expr {$hold_margin - 3.0}]
}
if {![info exists eco_slew_margin]} {
    set eco_slew_margin 10
}

# A level's eco_settings.tcl, read by eco.tcl, may ask that buffers,
# inverters and ties that drive nothing go before repair (eco_sweep_dangling),
# and name inputs that its functional constraints hold constant but that
# switch in another mode, so that repair sees their slew and hold
# (eco_free_inputs). Their setup is left to that mode's constraints.

# The clock balance on the routed parasitics (eco_balance.tcl) comes before
# any repair, so that hold repair sees the tree as it will be.
set balance_nets {}
if {[info exists eco_balance] && $eco_balance && $eco_round == 1} {
    source $flow_dir/lib/eco_balance.tcl
    set balance_nets [eco_balance_clock [read_insertions $insertion_file] $build_dir/5_eco${eco_tag}_before.spef]
}
proc sweep_dangling {} {
    set block [ord::get_db_block]
    set removed {}
    while 1 {
        set found {}
        foreach instance [$block getInsts] {
            if {![regexp {^(BUF|INV|TIE)} [[$instance getMaster] getName]]} continue
            set used 0
            foreach iterm [$instance getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
                    set used 1
                }
            }
            if {!$used} {
                lappend found $instance
            }
        }
        if {[llength $found] == 0} break
        foreach instance $found {
            set nets {}
            foreach iterm [$instance getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets $net
                }
            }
            lappend removed [$instance getName]
            odb::dbInst_destroy $instance
            foreach net $nets {
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    return $removed
}
if {[info exists eco_sweep_dangling] && $eco_sweep_dangling} {
    puts "eco: cells without a load taken out: [sweep_dangling]"
}

# A port that meets anything but a buffer or delay cell gets a buffer of its
# own beside the pin (eco_port_buffers): an input in front of all its loads,
# an output behind a standard cell that drives it. A port driven by a
# partition's pin is left alone. The cell is BUFx4 unless the level names
# another (eco_port_buffer_cell): the net that the buffer drives is new, so
# the repair that follows reads it with no parasitics and sizes nothing.
proc buffer_bare_ports {master} {
    set block [ord::get_db_block]
    set buffered {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set direction [$bterm getIoType]
        set inputs {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend inputs $iterm
            }
        }
        set bare 0
        if {$direction eq "INPUT"} {
            foreach iterm $inputs {
                if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set bare 1
                }
            }
        } elseif {$direction eq "OUTPUT" && $driver ne ""} {
            set master_of [[$driver getInst] getMaster]
            if {![$master_of isBlock] && ![regexp {^(BUF|HB)} [$master_of getName]]} {
                set bare 1
            }
        }
        if {!$bare} continue
        set name [$bterm getName]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_port_[llength $buffered]]
        set link [odb::dbNet_create $block eco_port_net_[llength $buffered]]
        if {$direction eq "INPUT"} {
            foreach iterm $inputs {
                $iterm disconnect
                $iterm connect $link
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $link
        } else {
            $bterm disconnect
            $bterm connect $link
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $link
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        lappend buffered $name
    }
    return $buffered
}
if {[info exists eco_port_buffers] && $eco_port_buffers} {
    set port_cell [expr {[info exists eco_port_buffer_cell] ? $eco_port_buffer_cell : "BUFx4_ASAP7_75t_L"}]
    set buffered [buffer_bare_ports $port_cell]
    puts "eco: [llength $buffered] ports given a buffer: $buffered"
}

remove_fillers
# Clock nets start on M4 unless the level names a lower layer.
set clock_bottom [expr {[info exists clock_bottom_layer] ? $clock_bottom_layer : "M4"}]
set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom-$top_routing_layer
global_route -start_incremental
# Nets made above, by the clock balance or the port buffers, have no guides.
set guided [guide_bare_nets]
puts "eco: [llength $guided] nets without guides put on the incremental route's list: [join $guided { }]"
set scan_ports [get_ports -quiet scan_en]
if {[info exists scan_enable_pins]} {
    lappend scan_ports {*}[get_pins $scan_enable_pins]
}
if {[llength $scan_ports] > 0} {
    unset_case_analysis $scan_ports
}
set free_inputs {}
if {[info exists eco_free_inputs]} {
    set free_inputs [get_ports -quiet $eco_free_inputs]
}
if {[llength $free_inputs] > 0} {
    unset_case_analysis $free_inputs
    set_false_path -setup -from $free_inputs
}

# A net whose pins lie west and east of a macro that the level names
# (eco_keep_across), or that ends on a pin of it away from its edges, such
# as a half hop to an interpolator's feedthrough pin, has no site for a
# buffer on the way. Repair split such nets with a BUFx2 in the channel
# beside the driver or the load (route-20: 10 of its 32 buffers, one of them
# driving 247 um of M6 across an interpolator, and 59 of the router's 254
# markers after its second pass on that one net), so these nets keep their
# routes and their drivers through slew repair.
proc nets_across {master} {
    set block [ord::get_db_block]
    set edge  [expr {2 * [$block getDbUnitsPerMicron]}]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax]]
    }
    if {[llength $spans] == 0} {
        error "nets_across: no instance of $master"
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set xs {}
        set inner 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![[$inst getMaster] isBlock]} {
                lappend xs [lindex [$inst getLocation] 0]
                continue
            }
            if {[[$inst getMaster] getName] ne $master} continue
            set box [$inst getBBox]
            set pin [$iterm getBBox]
            if {[$pin xMin] - [$box xMin] > $edge && [$box xMax] - [$pin xMax] > $edge &&
                [$pin yMin] - [$box yMin] > $edge && [$box yMax] - [$pin yMax] > $edge} {
                set inner 1
            }
        }
        if {$inner} {
            lappend nets $net
            continue
        }
        if {[llength $xs] < 2} continue
        set west [tcl::mathfunc::min {*}$xs]
        set east [tcl::mathfunc::max {*}$xs]
        foreach span $spans {
            if {$west < [lindex $span 0] && $east > [lindex $span 1]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}
set kept {}
if {[info exists eco_keep_across]} {
    foreach net [nets_across $eco_keep_across] {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept $net
        }
    }
    puts "eco: [llength $kept] nets across $eco_keep_across kept from slew repair"
}
# Without an estimate, the resizer times every net that it makes on pin loads
# alone (EST-0027), so a new buffer may be left driving 200 um. A level may
# have new nets estimated from their placement (eco_estimate_new_nets), while
# the routed nets keep the extraction, read again after the estimate. Both
# come right before the repair, because an estimate made before the balance's
# and the sweep's changes stops the resizer (EST-0104, route-29).
if {[info exists eco_estimate_new_nets] && $eco_estimate_new_nets} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $eco_spef
    }
}
# A level may also bound the length of a wire that the repair leaves
# (eco_max_wire_length, in um), where its long nets route slower than the
# estimate that the repair times them with (route-29: output4614/A at
# 334.7 ps at SS behind a 250 um wire across the generator). The slew
# margin may be set by the level too.
set design_args {}
if {[info exists eco_max_wire_length]} {
    lappend design_args -max_wire_length $eco_max_wire_length
}
repair_design -slew_margin $eco_slew_margin {*}$design_args

# repair_design left nets whose far loads alone are over its target
# (route-15: net1740, from the BUFx2 place1740 over 77 um, 316.5 ps at
# place1739/A and 193.1 ps at the driver, and 326.3 ps at sign-off). A level
# may ask (eco_load_slew_sizing) that the buffer driving such a load be given
# the next drive, up to three rounds.
proc size_for_load_slew {margin} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f}
    # Every input of the kit's standard cells has a 320 ps limit. SRAM pins
    # are left to repair_design.
    set target [expr {320.0 * (1.0 - $margin / 100.0)}]
    set sized {}
    for {set round 0} {$round < 3} {incr round} {
        set drivers {}
        foreach pin [get_pins -hierarchical -filter "direction == input" *] {
            if {[get_property $pin slew_max] <= $target} continue
            if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] == 0} continue
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                set cell [get_cells -of_objects $driver]
                dict set drivers [get_full_name $cell] $cell
            }
        }
        set changes 0
        dict for {name cell} $drivers {
            set master [get_property $cell ref_name]
            if {![regexp {^(BUFx[0-9a-z]+)(_ASAP7_75t_\S+)$} $master -> size flavour]} continue
            set index [lsearch -exact $sizes $size]
            if {$index < 0 || $index + 1 >= [llength $sizes]} continue
            set bigger [lindex $sizes [expr {$index + 1}]]$flavour
            replace_cell $cell [lindex [get_lib_cells */$bigger] 0]
            dict set sized $name $bigger
            incr changes
        }
        if {$changes == 0} break
    }
    dict for {name master} $sized {
        puts "eco: $name sized to $master for its loads' slew"
    }
    return [dict size $sized]
}
if {[info exists eco_load_slew_sizing] && $eco_load_slew_sizing} {
    puts "eco: [size_for_load_slew $eco_slew_margin] buffers sized for their loads' slew"
}
foreach net $kept {
    $net setDoNotTouch 0
}
repair_timing -hold -hold_margin $eco_hold_margin

# Endpoints that hold repair leaves under the margin get a buffer in front
# of the pin where setup can spare it.
set mended 0
for {set round 0} {$round < 4} {incr round} {
    # The endpoints are gathered before any buffer goes in, because a path
    # found before an insertion points into the old timing graph (route-16:
    # an assertion in the timer on the second endpoint of a round). Pins are
    # kept as objects: a register's name has brackets, which get_pins reads
    # as a pattern.
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $eco_hold_margin] {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] < 0} continue
        # Both modes hold scan_en by case analysis, so a scan enable pin is
        # timed only here, where scan_en is freed for repair.
        if {[get_property $pin lib_pin_name] eq "SE"} continue
        if {[get_property $pin slack_max] < 40.0} continue
        dict set pins [get_full_name $pin] $pin
    }
    set count 0
    foreach pin [dict values $pins] {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
        incr mended
        incr count
    }
    if {$count == 0} break
}
puts [format "eco: %d hold buffers in front of endpoints, hold %.1f ps" $mended [worst_slack -min]]
if {[llength $scan_ports] > 0} {
    set_case_analysis 0 $scan_ports
}
if {[llength $free_inputs] > 0} {
    set_case_analysis 0 $free_inputs
}

# The new buffers slow some setup paths, which take swaps of their own.
swap_for_setup {}

# Legalize only what repair added or resized
set statuses {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 2] ne [footprint [$instance getMaster]]} continue
    dict set statuses $name [$instance getPlacementStatus]
    $instance setPlacementStatus LOCKED
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------
# The nets of new, resized and moved cells are laid again, and so are the
# nets that the router left a marker on.
set touched {}
set added 0
set changed 0
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] x y shape
        lassign [$instance getLocation] new_x new_y
        if {$x == $new_x && $y == $new_y && $shape eq [footprint [$instance getMaster]]} continue
        incr changed
    } else {
        incr added
    }
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name $balance_nets {
    dict set touched $name 1
}
# The router's report writes a net's name as the database keeps it, with the
# bus brackets of a netlist name escaped (bank_macro\[10\].u_sram.address\[1\])
# and without escapes elsewhere, so both forms are looked up.
proc marked_net {written} {
    set block [ord::get_db_block]
    set net [$block findNet $written]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $written]]
    }
    return $net
}

set marked 0
set marked_nets {}
if {[file exists $eco_markers]} {
    set handle [open $eco_markers]
    foreach name [regexp -all -inline {net:\S+} [read $handle]] {
        set net [marked_net [string range $name 4 end]]
        if {$net eq "NULL"} continue
        set name [$net getName]
        if {![$net isSpecial] && $name ni $marked_nets} {
            lappend marked_nets $name
            if {![dict exists $touched $name]} {
                dict set touched $name 1
                incr marked
            }
        }
    }
    close $handle
}

# The detailed router works in windows of 7 global-route cells, shifted by
# 0, -2 and -5 cells in turn, and it splits a route where a window edge
# crosses it. A route that it left ending on a window edge inside a pin
# stopped the router of a later session when it laid that window again
# (route-20: DRT-1231 at u_gain.u_exponential.rotation_tag[2][17]/SI in
# four attempts, whose net, net5844, ended at x 196.650 um on the pin's M2
# part, 81 nm east of its access point; within the session that laid it,
# the route stage's own passes ran past it). A level may ask
# (eco_edge_routes) that such nets be laid again.
proc edge_routes {} {
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set edges {}
    foreach axis {x y} values [list [$grid getGridX] [$grid getGridY]] {
        set index 0
        foreach value $values {
            foreach shift {0 2 5} {
                if {($index + $shift) % 7 == 0} {
                    dict set edges $axis $value 1
                }
            }
            incr index
        }
    }
    set names {}
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set boxes {}
        foreach iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend boxes [$iterm getBBox]
            }
        }
        $decoder begin $wire
        set found 0
        while {!$found} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            if {![dict exists $edges x $x] && ![dict exists $edges y $y]} continue
            foreach box $boxes {
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set found 1
                    break
                }
            }
        }
        if {$found} {
            lappend names [$net getName]
        }
    }
    return $names
}
if {[info exists eco_edge_routes] && $eco_edge_routes} {
    set names [edge_routes]
    foreach name $names {
        dict set touched $name 1
    }
    puts "eco: [llength $names] nets end on a router window edge inside a pin and are laid again"
}

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# A marked net's via onto an SRAM pin can stand half on the macro's edge,
# where its enclosure shorts to the macro's own metal. While those nets are
# laid again, the layer above each of their SRAM pins is closed over the
# pin, so that the router reaches the pin along its own layer.
set pin_covers {}
foreach name $marked_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                set above [[$shape getTechLayer] getUpperLayer]
                if {$above eq "NULL"} continue
                set above [$above getUpperLayer]
                set box [$iterm getBBox]
                set margin 60
                lappend pin_covers [odb::dbObstruction_create $block $above \
                    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            }
        }
    }
}
puts "eco: $added cells added, $changed resized or moved, [dict size $touched] nets laid again ($marked for router markers)"

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
place_fill
global_route -end_incremental
set local [guide_local_nets]
puts "eco: [llength $local] nets guided over their pins' grid cells: [join $local { }]"
count_markers $eco_markers "eco before"
detailed_route \
    -droute_end_iter 16 \
    -output_drc $build_dir/eco_drc.rpt -verbose 1
count_markers $build_dir/eco_drc.rpt "eco after"

# Nets of a marker and of every cell within half a micron of it. The bus
# hops, which are marked, and clock nets keep their routes.
proc marker_neighbourhood {report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set names {}
    set boxes {}
    foreach entry [lrange [split $text \n] 0 end] {
        foreach name [regexp -all -inline {net:\S+} $entry] {
            set net [marked_net [string range $name 4 end]]
            if {$net ne "NULL"} {
                dict set names [$net getName] 1
            }
        }
        if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} \
                $entry -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list [expr {$x0 - 0.5}] [expr {$y0 - 0.5}] [expr {$x1 + 0.5}] [expr {$y1 + 0.5}]] \
                {expr {round($value * $dbu)}}]
        }
    }
    foreach instance [$block getInsts] {
        if {[[$instance getMaster] isBlock]} continue
        set box [$instance getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            foreach iterm [$instance getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]
                        && [$net getSigType] ne "CLOCK"} {
                    dict set names [$net getName] 1
                }
            }
            break
        }
    }
    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# Markers that the router leaves get two more passes. Each lays again the
# marked nets and every net of the cells within half a micron of a marker,
# so that the router can move the neighbours too; each net keeps its guide
# (route-16: 69 markers to 4 in the first pass, all M3 spacing to the
# supply via pads at station 0). A level may ask for fewer
# (eco_marker_passes).
#
# A cut marker against an obstruction (a V4 next to the V4 blockage along an
# SRAM's pin edge) is not mended by laying its net again on the same guide:
# on route-22 the via came back 6 nm from the blockage in every pass. For
# the remaining passes the cut layer is closed over such a marker, 100 nm
# across the track and 250 nm along it, so that the via moves to another
# track.
proc cut_marker_covers {report} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set across 0.100
    set along  0.250
    set handle [open $report]
    set text [read $handle]
    close $handle
    set covers {}
    set sources ""
    foreach line [split $text \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 name]} continue
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT" || ![string match *obstruction* $sources]} continue
        lappend covers [odb::dbObstruction_create $block $layer \
            [expr {round(($x0 - $across) * $dbu)}] [expr {round(($y0 - $along) * $dbu)}] \
            [expr {round(($x1 + $across) * $dbu)}] [expr {round(($y1 + $along) * $dbu)}]]
    }
    return $covers
}

set marker_passes [expr {[info exists eco_marker_passes] ? $eco_marker_passes : 2}]
for {set pass 2} {$pass <= 1 + $marker_passes} {incr pass} {
    set handle [open $build_dir/eco_drc.rpt]
    set left [regexp -all -line {^violation type} [read $handle]]
    close $handle
    if {$left == 0} break
    file copy -force $build_dir/eco_drc.rpt $build_dir/eco_drc_pass[expr {$pass - 1}].rpt
    set covers [cut_marker_covers $build_dir/eco_drc.rpt]
    if {[llength $covers] > 0} {
        puts "eco: pass $pass closes the cut layer over [llength $covers] cut markers at obstructions"
        lappend pin_covers {*}$covers
    }
    set nets [marker_neighbourhood $build_dir/eco_drc.rpt]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: pass $pass lays again [llength $nets] nets around $left markers"
    detailed_route \
        -droute_end_iter 16 \
        -output_drc $build_dir/eco_drc.rpt -verbose 1
    count_markers $build_dir/eco_drc.rpt "eco after pass $pass"
}
foreach cover $pin_covers {
    odb::dbObstruction_destroy $cover
}
