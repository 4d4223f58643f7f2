# ==============================================================================
# hop_slew.tcl : slew and delay of the half hops over the interpolators
# ==============================================================================
# Reports, at SS in the functional mode, every pin over its slew limit and how
# many of them are the far ends of the half hops (the loads of every net on a
# feedthrough pin of an interpolator), and the delays of the broadcast path's
# items: each through path, from a copy's feedthrough input to its output
# with the load it drives, against the partition's 89 ps, and each half hop
# with its driver against the 94 ps that the specification's budget leaves
# it, counted from the repeater's input or from the copy's input pin. A
# routed stage is extracted, with the kit's cut resistances of setRC.tcl in
# ohms as sign-off's extraction sets them, the global-route stage is routed
# again with the flow's settings, and an earlier stage is estimated from
# placement. It reports figures and judges nothing; sign-off's electrical
# check and flat timing are the judges.
#
# Slew and delay figures are in ps, the unit of the kit's Liberty.
#
# Usage: LEVEL=tuba_sfg BUILD_DIR=build/tuba_sfg THREADS=4 STAGE=5_route \
#        openroad -no_init -exit scripts/hop_slew.tcl
source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_route"}]
open_stage $stage
if {$stage in {5_route 5_eco final}} {
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $build_dir/${stage}_hop_slew.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set parasitics extracted
} elseif {$stage eq "5_groute"} {
    set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
    set_global_routing_layer_adjustment M2-$top_routing_layer $route_adjustment
    if {[info exists layer_adjustments]} {
        dict for {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
    }
    global_route -congestion_iterations 15 -allow_congestion
    estimate_parasitics -global_routing
    set parasitics "from a fresh global route with the flow's settings"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set report $build_dir/${stage}_hop_slew.rpt
report_check_types -max_slew -violators -corner slow > $report

# ------------------------------------------------------------------------------
# Half hops
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set half_hops {}
foreach inst [$block getInsts] {
    if {![regexp {^u_interp\d+$} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![string match ft_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} continue
        dict set half_hops [$net getName] $driver
    }
}
if {[dict size $half_hops] == 0} {
    error "hop_slew: no net on a feedthrough pin in $stage"
}

# Pins held constant in the functional mode (the scan lanes) have no arrival
# and are counted apart.
proc arrival {pin} {
    set values [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    if {![string is double -strict [lindex $values 0]] || abs([lindex $values 0]) > 1e6} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

# Far ends, and the delay of each half hop to its far ends. Pins are found
# from the driver's pin, because the nets' names hold escaped brackets.
set far_ends {}
set worst    {repeater {0.0 ""} feedthrough {0.0 ""}}
set over     {repeater 0 feedthrough 0}
set through  {0.0 ""}
set through_over  0
set through_count 0
set untimed       0
dict for {name driver} $half_hops {
    set inst [$driver getInst]
    set mterm [[$driver getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind   feedthrough
        set output [get_pins [$inst getName]/$mterm]
        regexp {^ft_(east|west)_out\[(\d+)\]$} $mterm -> way lane
        set input [arrival [get_pins "[$inst getName]/ft_${way}_in\[$lane\]"]]
        if {[arrival $output] eq "" || $input eq ""} {
            incr untimed
            continue
        }
        set start $input
        set delay [expr {[arrival $output] - $input}]
        incr through_count
        if {$delay > 89.0} {
            incr through_over
        }
        if {$delay > [lindex $through 0]} {
            set through [list $delay "[$inst getName] $way $lane"]
        }
    } elseif {[string match bus_repeater_* [$inst getName]]} {
        set kind   repeater
        set output [get_pins [$inst getName]/Y]
        set start  [arrival [get_pins [$inst getName]/A]]
        if {$start eq ""} {
            incr untimed
            continue
        }
    } else {
        error "hop_slew: $name is driven by [$inst getName], neither a repeater nor a feedthrough"
    }
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        dict set far_ends [get_full_name $pin] 1
        if {[arrival $pin] eq ""} continue
        set delay [expr {[arrival $pin] - $start}]
        if {$delay > 94.0} {
            dict incr over $kind
        }
        if {$delay > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $delay "$name to [get_full_name $pin]"]
        }
    }
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------
set handle [open $report]
set slew_over 0
set hop_over 0
set worst_slew 0.0
set seen {}
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} continue
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    incr slew_over
    if {[dict exists $far_ends $pin]} {
        incr hop_over
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
}
close $handle

puts [format "hop_slew %s: %d pins over the slew limit at SS, %d of them half hop far ends (worst %s ps) of %d; parasitics %s" \
    $stage $slew_over $hop_over $worst_slew [dict size $far_ends] $parasitics]
puts [format "    through paths: %d, worst %.1f ps (%s), %d over 89 ps; %d half hops untimed in the functional mode" \
    $through_count {*}$through $through_over $untimed]
foreach kind {repeater feedthrough} {
    puts [format "    half hops driven by a %s, with it: worst %.1f ps (%s), %d far ends over 94 ps" $kind \
        {*}[dict get $worst $kind] [dict get $over $kind]]
}
