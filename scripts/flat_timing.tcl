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

# The partitions' own constraints derate their typical-only SRAMs twice as
# much as the rest, and the top's constraints can't, because at the top the
# SRAMs are hidden in the views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# Top and partition parasitics
set spefs [list "" $root/tuba_sfg/$stem.spef]
foreach {inst level} $partitions {
    lappend spefs $inst $root/$level/$stem.spef
}
foreach {inst file} $spefs {
    if {![file readable $file]} {
        if {"no parasitics $file" ni $problems} {
            lappend problems "no parasitics $file"
        }
    } elseif {$inst eq ""} {
        read_spef $file
    } else {
        read_spef -path $inst $file
    }
}

# Annotation
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unreadable annotation report: $annotation"
}
if {$unannotated + $partial > 0} {
    lappend problems "$unannotated drivers unannotated, $partial partially"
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

# Registers on partition pin paths
set port_registers {}
foreach {inst level} $partitions {
    set boundary [lsearch -all -inline -not -exact [get_pins $inst/*] [get_pins $inst/core_clk]]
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
    foreach pin [get_pins $inst/*] {
        set port [string range [get_full_name $pin] [string length $inst/] end]
        if {$port eq "core_clk"} continue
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
if {$result eq "FAIL"} {
    exit 1
}
