# ==============================================================================
# eco_repair.tcl : slew and hold repair with incremental routing
# ==============================================================================

# Sourced by eco.tcl after the swaps, on the routed database. Only the nets
# whose pins were added, resized or moved lose their wires, and the router
# lays those again around every untouched route.
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_eco_before.spef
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
set eco_hold_margin [expr {$hold_margin - 3.0}]
set eco_slew_margin 10
remove_fillers
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
global_route -start_incremental
set scan_ports [get_ports -quiet scan_en]
if {[llength $scan_ports] > 0} {
    unset_case_analysis $scan_ports
}
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Endpoints that hold repair leaves under the margin get a buffer in front
# of the pin where setup can spare it.
set mended 0
for {set round 0} {$round < 4} {incr round} {
    # The endpoints are named before any buffer goes in, because a path
    # found before an insertion points into the old timing graph (route-16:
    # an assertion in the timer on the second endpoint of a round).
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $eco_hold_margin] {
        set pin [get_property $path endpoint]
        if {[string first / [get_full_name $pin]] < 0} continue
        # Both modes hold scan_en by case analysis, so a scan enable pin is
        # timed only here, where scan_en is freed for repair.
        if {[get_property $pin lib_pin_name] eq "SE"} continue
        if {[get_property $pin slack_max] < 40.0} continue
        lappend pins [get_full_name $pin]
    }
    set count 0
    foreach name [lsort -unique $pins] {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] \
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
set marked 0
set marked_nets {}
if {[file exists $build_dir/route_drc.rpt]} {
    set handle [open $build_dir/route_drc.rpt]
    foreach name [regexp -all -inline {net:\S+} [read $handle]] {
        set name [string map {\\ {}} [string range $name 4 end]]
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && $name ni $marked_nets} {
            lappend marked_nets $name
            if {![dict exists $touched $name]} {
                dict set touched $name 1
                incr marked
            }
        }
    }
    close $handle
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
count_markers $build_dir/route_drc.rpt "eco before"
detailed_route \
    -droute_end_iter 16 \
    -output_drc $build_dir/eco_drc.rpt -verbose 1
count_markers $build_dir/eco_drc.rpt "eco after"
foreach cover $pin_covers {
    odb::dbObstruction_destroy $cover
}
