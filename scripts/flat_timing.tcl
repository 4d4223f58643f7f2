# ==============================================================================
# flat_timing.tcl : strip timing through both levels, flat and extracted
# ==============================================================================

set corner     [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set root       [expr {[info exists ::env(FLAT_BUILD)] ? $::env(FLAT_BUILD) : "build"}]
set stem       [expr {[info exists ::env(FLAT_NETLIST)] ? $::env(FLAT_NETLIST) : "final"}]
set partitions {u_gen tuba_gen u_interp0 tuba_interp u_interp1 tuba_interp u_interp2 tuba_interp u_interp3 tuba_interp}
set problems   {}

proc fail {message} {
    puts "flat_timing FAIL $::corner: $message"
    exit 1
}

proc need {file} {
    if {![file readable $file]} {
        fail "no file $file"
    }
    return $file
}

if {$corner ni {slow typical fast}} {
    fail "CORNER must be slow, typical or fast"
}
source flow/lib/platform.tcl

# Kit libraries, one corner
proc read_kit {} {
    foreach lib [corner_libs [dict get {slow SS typical TT fast FF} $::corner]] {
        read_liberty $lib
    }
    foreach lib $::macro_libs {
        read_liberty $lib
    }
}

# Constraints on a built tree
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc [need constraints/tuba_sfg.func.sdc]
    set_propagated_clock [all_clocks]
}

# The port reference register is chosen again once the parasitics are read,
# because the constraints, read first, see a clock without wires. On route-32
# at TT the first choice had its clock 20.3 ps before the mean arrival. The
# parasitics are read again after it, since the ports' loads are set again.
proc choose_reference {} {
    array unset ::clock_arrival::chosen
    read_constraints
    if {[array size ::clock_arrival::chosen] != 1} {
        fail "[array size ::clock_arrival::chosen] port reference registers chosen, not one"
    }
}

proc slacks {} {
    return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

proc number {value} {
    return [expr {[string is double -strict $value] ? [format %.1f $value] : "-"}]
}

proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# ------------------------------------------------------------------------------
# Top on the partitions' views
# ------------------------------------------------------------------------------
# This part runs in a session of its own, started below, because a view and a
# netlist of one partition can't be linked side by side.
if {[info exists ::env(FLAT_VIEWS)]} {
    read_kit
    foreach level {tuba_gen tuba_interp} {
        read_liberty [need $root/$level/views/${level}_$corner.lib]
    }
    read_verilog [need $root/tuba_sfg/$stem.v]
    link_design tuba_sfg
    read_constraints
    read_spef [need $root/tuba_sfg/$stem.spef]
    choose_reference
    read_spef [need $root/tuba_sfg/$stem.spef]
    puts "views: [slacks]"
    exit
}

# ------------------------------------------------------------------------------
# Flat netlist
# ------------------------------------------------------------------------------
read_kit
foreach level {tuba_gen tuba_interp tuba_sfg} {
    read_verilog [need $root/$level/$stem.v]
}
link_design tuba_sfg

# Unlinked instances
set unlinked {}
foreach inst [get_cells -hierarchical *] {
    if {![get_property $inst is_hierarchical] && [$inst liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $inst]
    }
}
if {[llength $unlinked] > 0} {
    lappend problems "[llength $unlinked] unlinked instances, such as [lindex $unlinked 0]"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The constraints go first: a load set after the parasitics is timed wrongly
# until they are read again. The mean arrival that the strip's port budgets
# count from takes in the partitions' registers here.
read_constraints

# Top and partition parasitics, read again once the port reference is
# chosen on them
set spefs [list "" $root/tuba_sfg/$stem.spef]
foreach {inst level} $partitions {
    lappend spefs $inst $root/$level/$stem.spef
}
proc read_parasitics {} {
    foreach {inst file} $::spefs {
        if {![file readable $file]} {
            if {"no parasitics $file" ni $::problems} {
                lappend ::problems "no parasitics $file"
            }
        } elseif {$inst eq ""} {
            read_spef $file
        } else {
            read_spef -path $inst $file
        }
    }
}
read_parasitics
choose_reference
read_parasitics

# The partitions' own constraints derate their typical-only SRAMs twice as
# much as the rest, and the top's constraints can't, because at the top the
# SRAMs are hidden in the views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
set reference [lindex [split [lindex [array names ::clock_arrival::chosen] 0] ,] 1]

# Annotation. A driver whose output joins no net has nothing to annotate: it
# is counted and named apart, and does not fail the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unreadable annotation report: $annotation"
}
set dangling {}
set listed 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially} $line]} break
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    # get_nets -of_objects answers with one empty object for such a pin.
    if {[llength $pin] == 1 && [[lindex $pin 0] net] eq "NULL"} {
        lappend dangling $name
    }
}
if {$listed != $unannotated} {
    fail "annotation report lists $listed of $unannotated unannotated drivers"
}
set unannotated [expr {$unannotated - [llength $dangling]}]
if {$unannotated + $partial > 0} {
    lappend problems "$unannotated drivers unannotated, $partial partially"
}

# A planted fault, for the script's own test
if {[info exists ::env(FLAT_FAULT)]} {
    source [need $::env(FLAT_FAULT)]
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
# Worst slack and totals
lassign [slacks] setup setup_total hold hold_total
if {$setup < 0 || $hold < 0} {
    lappend problems [format "setup %.1f ps, hold %.1f ps" $setup $hold]
}

# Worst paths through each partition boundary
set crossings {}
foreach {inst level} $partitions {
    set boundary [get_pins $inst/*]
    foreach {side check} {max setup min hold} {
        set path [lindex [find_timing_paths -through $boundary -path_delay $side -sort_by_slack -group_path_count 1] 0]
        if {$path eq ""} {
            lappend problems "no $check path through $inst"
            continue
        }
        lappend crossings [format "    %-9s %-5s %8.1f  %s -> %s" $inst $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------
# Register clock arrival
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    dict set arrivals [get_full_name $inst] [arrival $pin]
}
if {[dict size $arrivals] == 0} {
    fail "no registers"
}

proc level_of {name} {
    return [expr {[regexp {^(u_gen|u_interp\d)/} $name -> inst] ? $inst : "top"}]
}

# The clock pin of a partition is a hierarchical pin with no arrival of its
# own, so its latency is taken at the first cells inside.
set pin_latency {}
foreach {inst level} $partitions {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $inst/core_clk]] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads [arrival $pin]
        }
    }
    if {[llength $loads] == 0} {
        lappend problems "no clock net inside $inst"
        continue
    }
    dict set pin_latency $inst [tcl::mathfunc::max {*}$loads]
}

# Pins of a partition but its clock and its feedthroughs, which hold no
# register in the partition and are judged as lanes below
proc port_pins {inst} {
    set pins {}
    foreach pin [get_pins $inst/*] {
        set port [string range [get_full_name $pin] [string length $inst/] end]
        if {$port ne "core_clk" && ![string match ft_* $port]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers on partition pin paths
set port_registers {}
foreach {inst level} $partitions {
    set boundary [port_pins $inst]
    foreach pin [concat [get_fanin -to $boundary -startpoints_only -flat] [get_fanout -from $boundary -endpoints_only -flat]] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $arrivals $name]} {
            dict set port_registers $name [dict get $arrivals $name]
        }
    }
}
if {[dict size $port_registers] == 0} {
    fail "no registers at partition pins"
}

# Count, min, mean and max by level
proc spread {figures} {
    set values [dict values $figures]
    set levels {}
    dict for {name value} $figures {
        dict lappend levels [level_of $name] $value
    }
    set summary {}
    dict for {level list} $levels {
        dict set summary $level [list [llength $list] [tcl::mathfunc::min {*}$list] \
            [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [tcl::mathfunc::max {*}$list]]
    }
    return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $summary]
}

# Skew between the levels
lassign [spread $arrivals] mean - - levels
lassign [spread $port_registers] - port_min port_max port_levels
set level_means [lmap {level figures} $port_levels {lindex $figures 2}]
set means_spread [expr {[tcl::mathfunc::max {*}$level_means] - [tcl::mathfunc::min {*}$level_means]}]

# The sign-off bar for registers at ports on ASAP7: within 5% of the period,
# and never less than 30 ps, of the mean arrival.
set period [get_property [get_clocks core_clk] period]
set bar    [expr {max(0.05 * $period, 30.0)}]
set offset [expr {max($port_max - $mean, $mean - $port_min)}]
if {$offset > $bar} {
    lappend problems [format "port registers up to %.1f ps from the mean arrival, bar %.1f" $offset $bar]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Each path through a partition pin is split at the partition's first or last
# cell on it, and counted from the partition's mean register arrival. The
# partition's part holds the setup time and the clock uncertainty, as its own
# constraints do. The net that crosses the boundary goes to the top's part,
# because the timer gives a hierarchical pin no arrival of its own, and every
# partition buffers its ports next to the pins.
set partition_share [expr {0.35 * $period}]
set top_share       [expr {0.65 * $period}]

# The reset is not registered in a partition, and its constraints leave the
# top 200 ps of the period.
set top_budgets [dict create rst_n 200.0]

proc boundary_split {path inst entering} {
    set arrivals {}
    foreach point [get_property $path points] {
        lappend arrivals [string match $inst/* [get_full_name [get_property $point pin]]] [get_property $point arrival]
    }
    set split ""
    foreach {inside arrival} $arrivals {
        if {$entering && $inside} {
            return $arrival
        }
        if {!$entering && $inside} {
            set split $arrival
        }
    }
    return $split
}

set budget_rows {}
set untimed     {}
foreach {inst level} $partitions {
    set mean_inside [lindex [dict get $levels $inst] 2]
    set groups {}
    foreach pin [port_pins $inst] {
        set port [string range [get_full_name $pin] [string length $inst/] end]
        set group [regsub {\[\d+\]$} $port ""]
        set path [lindex [find_timing_paths -through $pin -path_delay max -sort_by_slack -group_path_count 1] 0]
        if {$path eq "" || [$path is_unconstrained]} {
            dict lappend untimed $inst $group
            continue
        }
        set entering [expr {[get_property $pin direction] eq "input"}]
        set split [boundary_split $path $inst $entering]
        if {$split eq ""} {
            lappend problems "$inst/$port: no cell of $inst on its worst path"
            continue
        }
        set total [expr {$period - [get_property $path slack]}]
        if {$entering} {
            set top [expr {$split - $mean_inside}]
            set inside [expr {$total - $top}]
        } else {
            # The required time less the clock edge, capture latency and setup
            # leaves the uncertainty net of pessimism removal.
            set margin [expr {$period + [sta::time_sta_ui [$path target_clk_delay]] \
                - [sta::time_sta_ui [$path margin]] - [sta::time_sta_ui [$path data_required_time]]}]
            set inside [expr {$split - $mean_inside + $margin}]
            set top [expr {$total - $inside}]
        }
        set top_budget [expr {[dict exists $top_budgets $group] ? [dict get $top_budgets $group] : $top_share}]
        set inside_budget [expr {$period - $top_budget}]
        if {![dict exists $groups $group]} {
            dict set groups $group [list 0 -1e9 "" -1e9 "" $inside_budget $top_budget 0]
        }
        lassign [dict get $groups $group] count worst_inside inside_pin worst_top top_pin - - over
        incr count
        if {$inside > $worst_inside} {
            lassign [list $inside $port] worst_inside inside_pin
        }
        if {$top > $worst_top} {
            lassign [list $top $port] worst_top top_pin
        }
        if {$inside > $inside_budget || $top > $top_budget} {
            incr over
        }
        dict set groups $group [list $count $worst_inside $inside_pin $worst_top $top_pin $inside_budget $top_budget $over]
    }
    if {[dict size $groups] == 0} {
        lappend problems "no timed path through a pin of $inst"
    }
    dict for {group figures} $groups {
        lassign $figures count worst_inside inside_pin worst_top top_pin inside_budget top_budget over
        lappend budget_rows [list $inst $group {*}$figures]
        if {$worst_inside > $inside_budget} {
            lappend problems [format "%s %s: partition part %.1f ps over %.1f at %s" $inst $group $worst_inside $inside_budget $inside_pin]
        }
        if {$worst_top > $top_budget} {
            lappend problems [format "%s %s: top part %.1f ps over %.1f at %s" $inst $group $worst_top $top_budget $top_pin]
        }
    }
}

# ------------------------------------------------------------------------------
# Feedthroughs
# ------------------------------------------------------------------------------
# A lane enters a copy of tuba_interp on ft_east_in or ft_west_in, passes one
# buffer and leaves on the same index of ft_east_out or ft_west_out. The lanes
# hold no register in the copy, so they are held to the broadcast path's
# budgets and not to the split above. The timer gives a hierarchical pin no
# arrival, so a through path is taken from the buffer's input to its output,
# and the few um of wire between each pin and the buffer fall in the half
# hops. Delays are the library's, late and without derates, as the budgets
# are, so a lane held constant in this mode (scan_en, scan_in) is measured
# too.
set through_budget  89.0
set half_hop_budget 94.0

# Lanes that cross each copy, by the lane map
set crossing_lanes {u_interp0 227 u_interp1 222 u_interp2 217 u_interp3 0}

proc worst_delay {edges} {
    set worst ""
    foreach edge $edges {
        foreach property {delay_max_rise delay_max_fall} {
            set value [get_property $edge $property]
            if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
                set worst $value
            }
        }
    }
    return $worst
}

# Leaf pins on the net outside a partition pin
proc outside_pins {pin direction} {
    set found {}
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {![get_property $other is_hierarchical] && [get_property $other direction] eq $direction} {
            lappend found $other
        }
    }
    return $found
}

# Each lane's driver outside, buffer inside and loads beyond
set feed_rows   {}
set feed_over   {}
set hop_inputs  {}
foreach {inst level} $partitions {
    if {$level ne "tuba_interp"} continue
    lassign {0 0 0 0} used tied through_over hop_over
    lassign {{0.0 -} {0.0 -}} worst_through worst_hop
    foreach input [get_pins -quiet $inst/ft_*] {
        if {![regexp {ft_(east|west)_in\[(\d+)\]$} [get_full_name $input] -> way index]} continue
        set lane "$way $index"
        set drivers [outside_pins $input output]
        if {[llength $drivers] != 1} {
            lappend problems "$inst $lane: [llength $drivers] drivers at the top"
            continue
        }
        set driver [lindex $drivers 0]
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            incr tied
            continue
        }
        incr used

        set buffer_in {}
        foreach edge [get_timing_edges -from $driver] {
            set load [get_property $edge to_pin]
            if {[string match $inst/* [get_full_name $load]]} {
                lappend buffer_in $load
            }
        }
        if {[llength $buffer_in] != 1} {
            lappend problems "$inst $lane: [llength $buffer_in] cell inputs inside the copy on the lane"
            continue
        }
        set buffer_out [lsort -unique [lmap edge [get_timing_edges -from $buffer_in] {get_property $edge to_pin}]]
        if {[llength $buffer_out] != 1} {
            lappend problems "$inst $lane: [llength $buffer_out] outputs behind the lane's cell in the copy"
            continue
        }

        # The buffer must drive the leaf pins outside the output of the same
        # index, and nothing else.
        set loads {}
        foreach edge [get_timing_edges -from $buffer_out] {
            lappend loads [get_full_name [get_property $edge to_pin]]
        }
        set output [get_pins -quiet "$inst/ft_${way}_out\[$index\]"]
        set beyond [lsort [lmap pin [outside_pins $output input] {get_full_name $pin}]]
        if {[llength $beyond] == 0 || [lsort $loads] ne $beyond} {
            lappend problems "$inst $lane: the buffer drives [llength $loads] pins, the output [llength $beyond] beyond the copy"
            continue
        }

        set delays [list [worst_delay [get_timing_edges -from $buffer_in -to $buffer_out]] \
            [worst_delay [get_timing_edges -to $driver]] [worst_delay [get_timing_edges -from $driver -to $buffer_in]] \
            [worst_delay [get_timing_edges -from $buffer_out]]]
        if {"" in $delays} {
            lappend problems "$inst $lane: a cell or wire on the lane has no delay"
            continue
        }
        lassign $delays through driver_delay wire_in wire_out
        set hop_in  [expr {$driver_delay + $wire_in}]
        set hop_out [expr {$through + $wire_out}]
        foreach pin [concat [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] $buffer_in] {
            dict set hop_inputs [get_full_name $pin] 1
        }

        if {$through > [lindex $worst_through 0]} {
            set worst_through [list $through $lane]
        }
        foreach {delay side} [list $hop_in in $hop_out out] {
            if {$delay > [lindex $worst_hop 0]} {
                set worst_hop [list $delay "$lane $side"]
            }
        }
        set over [expr {$through > $through_budget}]
        incr through_over $over
        foreach delay [list $hop_in $hop_out] {
            if {$delay > $half_hop_budget} {
                incr hop_over
                set over 1
            }
        }
        if {$over} {
            lappend feed_over [list [expr {max($through - $through_budget, $hop_in - $half_hop_budget, $hop_out - $half_hop_budget)}] \
                $inst $lane $through $hop_in $hop_out]
        }
    }

    set expected [dict get $crossing_lanes $inst]
    if {$used != $expected} {
        lappend problems "$inst: $used lanes driven at the top, the lane map has $expected"
    }
    if {$through_over > 0} {
        lappend problems [format "%s: %d through paths over %.1f ps, worst %.1f ps on %s" $inst $through_over \
            $through_budget {*}$worst_through]
    }
    if {$hop_over > 0} {
        lappend problems [format "%s: %d half hops over %.1f ps with their drivers, worst %.1f ps on %s" $inst $hop_over \
            $half_hop_budget {*}$worst_hop]
    }
    lappend feed_rows [list $inst $used $tied {*}$worst_through $through_over {*}$worst_hop $hop_over]
}

# Broadcast register to station 3, through every eastbound lane of the first
# three copies
set broadcast_through {}
foreach inst {u_interp0 u_interp1 u_interp2} {
    set outputs [get_pins -quiet $inst/ft_east_out*]
    if {[llength $outputs] > 0} {
        lappend broadcast_through -through $outputs
    }
}
set broadcast {}
if {[llength $broadcast_through] == 6} {
    set broadcast [find_timing_paths {*}$broadcast_through -path_delay max -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1]
}
if {[llength $broadcast] == 0} {
    lappend problems "no path from the broadcast register through u_interp0 to u_interp2"
} else {
    set broadcast_path [lindex $broadcast 0]
    set broadcast_slack [get_property $broadcast_path slack]
    if {$broadcast_slack < 0} {
        lappend problems [format "broadcast to station 3: slack %.1f ps" $broadcast_slack]
    }

    # Its parts: the launch clock, the register to the channel 0 repeater, the
    # half hops with their drivers (with derates), and the capture clock. The
    # path is read whole first, because a later query of an arrival can free
    # it.
    set start_pin       [get_property $broadcast_path startpoint]
    set broadcast_start [get_full_name $start_pin]
    set broadcast_end   [get_full_name [get_property $broadcast_path endpoint]]
    set capture [sta::time_sta_ui [$broadcast_path target_clk_delay]]
    set marks {}
    foreach point [get_property $broadcast_path points] {
        if {[dict exists $hop_inputs [get_full_name [get_property $point pin]]]} {
            lappend marks [get_property $point arrival]
        }
    }
    lappend marks [get_property [lindex [get_property $broadcast_path points] end] arrival]
    set hops {}
    for {set i 1} {$i < [llength $marks]} {incr i} {
        lappend hops [format %.1f [expr {[lindex $marks $i] - [lindex $marks $i-1]}]]
    }
    if {[llength $hops] != 6} {
        lappend problems "the worst broadcast path has [llength $hops] half hops, not 6"
    }

    set launch ""
    foreach pin [get_pins -of_objects [get_cells -of_objects $start_pin]] {
        if {[get_property $pin is_register_clock]} {
            set launch [get_property $pin arrival_max_rise]
        }
    }
    set register [expr {[string is double -strict $launch] ? [lindex $marks 0] - $launch : ""}]
}

# ------------------------------------------------------------------------------
# Comparison with the views
# ------------------------------------------------------------------------------
set ::env(FLAT_VIEWS) 1
catch {exec sta -no_init -threads 2 -exit [info script] 2>@1} output
unset ::env(FLAT_VIEWS)
if {![regexp -line {^views: (\S+) (\S+) (\S+) (\S+)$} $output -> view_setup view_setup_total view_hold view_hold_total]} {
    set reason [expr {[regexp -line {^flat_timing FAIL \S+: (.*)$} $output -> found] ? $found : [lindex [split [string trim $output] \n] end]}]
    lappend problems "the session on the views gave no slack: $reason"
    lassign {- - - -} view_setup view_setup_total view_hold view_hold_total
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
puts [format "flat_timing %s %s: setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f), port registers within %.1f ps of the mean, bar %.1f" \
    $result $corner $setup $setup_total $hold $hold_total $offset $bar]
foreach problem $problems {
    puts "    $problem"
}
if {[llength $dangling] > 0} {
    puts "    [llength $dangling] drivers join no net and are not annotated: [join $dangling {, }]"
}

# Flat against views
puts [format "    %-12s %10s %10s %10s" "" flat views difference]
foreach {label flat view} [list "setup slack" $setup $view_setup "setup tns" $setup_total $view_setup_total \
                                "hold slack" $hold $view_hold "hold tns" $hold_total $view_hold_total] {
    set difference [expr {[string is double -strict $view] ? $flat - $view : "-"}]
    puts [format "    %-12s %10s %10s %10s" $label [number $flat] [number $view] [number $difference]]
}

# Boundary paths
puts [format "    %-9s %-5s %8s  %s" crossing check slack path]
foreach line $crossings {
    puts $line
}

# Port budgets by partition and port group
puts [format "    %-9s %-14s %5s %10s %8s %10s %8s %5s" partition group pins partition budget top budget over]
foreach row $budget_rows {
    lassign $row inst group count worst_inside - worst_top - inside_budget top_budget over
    puts [format "    %-9s %-14s %5d %10.1f %8.1f %10.1f %8.1f %5d" $inst $group $count $worst_inside $inside_budget \
        $worst_top $top_budget $over]
}
dict for {inst groups} $untimed {
    puts "    $inst has no timed setup path through [join [lsort -unique $groups] {, }]"
}

# Feedthrough lanes by copy, and the lanes over their budgets, worst first
puts [format "    %-9s %5s %5s %8s %-8s %5s %8s %-12s %5s" copy lanes tied through lane over "half hop" lane over]
foreach row $feed_rows {
    puts [format "    %-9s %5d %5d %8.1f %-8s %5d %8.1f %-12s %5d" {*}$row]
}
puts [format "    budgets: through path %.1f ps, half hop with its driver %.1f ps (library delays, no derate)" \
    $through_budget $half_hop_budget]
set listed {}
foreach lane [lsort -real -decreasing -index 0 $feed_over] {
    lassign $lane - inst name through hop_in hop_out
    dict incr listed $inst
    if {[dict get $listed $inst] <= 20} {
        puts [format "    %s %s: through %.1f ps, half hop in %.1f ps, out %.1f ps" $inst $name $through $hop_in $hop_out]
    }
}
dict for {inst count} $listed {
    if {$count > 20} {
        puts "    $inst: [expr {$count - 20}] more lanes over their budgets"
    }
}
if {[llength $broadcast] > 0} {
    puts [format "    broadcast to station 3: %d endpoints, worst slack %.1f ps, %s -> %s" [llength $broadcast] \
        $broadcast_slack $broadcast_start $broadcast_end]
    puts [format "        clock %s ps at launch, %.1f ps at capture; register to channel 0 %s ps; half hops %s ps (with derates)" \
        [number $launch] $capture [number $register] [join $hops ", "]]
}

# Clock arrival by level
puts [format "    %-9s %9s %9s %9s %9s %9s %6s" level "clock pin" min mean max "port mean" ports]
foreach level {top u_gen u_interp0 u_interp1 u_interp2 u_interp3} {
    lassign [expr {[dict exists $levels $level] ? [dict get $levels $level] : {0 - - -}}] count low average high
    lassign [expr {[dict exists $port_levels $level] ? [dict get $port_levels $level] : {0 - - -}}] ports - port_average
    set latency [expr {[dict exists $pin_latency $level] ? [dict get $pin_latency $level] : "-"}]
    puts [format "    %-9s %9s %9s %9s %9s %9s %6d" $level [number $latency] [number $low] [number $average] \
        [number $high] [number $port_average] $ports]
}
puts [format "    mean arrival %.1f ps over %d registers; at port registers the level means spread %.1f ps, all span %.1f ps" \
    $mean [dict size $arrivals] $means_spread [expr {$port_max - $port_min}]]
if {[dict exists $arrivals [file dirname $reference]]} {
    puts [format "    port reference %s at %.1f ps" $reference [dict get $arrivals [file dirname $reference]]]
}
if {$result eq "FAIL"} {
    exit 1
}
