# ==============================================================================
# eco.tcl : threshold swaps and repair on the routed database
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]
source $flow_dir/lib/clock_sinks.tcl
source $flow_dir/lib/fill.tcl
source $flow_dir/$level/clock.tcl

# ------------------------------------------------------------------------------
# Opens left by the router
# ------------------------------------------------------------------------------
# The router repairs its markers by laying again any wire in a marked tile,
# and it does not report an open. On route-17 its ECO pass left the input of
# clk_pad_108 off clknet_leaf_gates, which fed two gated clocks of the word
# gather and gave 61 false hold misses at FF. So the stage's result is
# extracted in a session of its own (extraction drops the router's patches),
# each net whose resistor network leaves a pin unjoined is listed, and a
# last session lays those nets again along their guides.
set opens_list $build_dir/eco_opens.txt
if {$::env(ECO_STEP) eq "opens"} {
    read_db $build_dir/5_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_eco_check.spef
    set names [exec python3 $flow_dir/lib/spef_opens.py $build_dir/5_eco_check.spef]
    set handle [open $opens_list w]
    puts -nonewline $handle $names
    close $handle
    puts "eco opens: [llength [split [string trim $names] \n]] nets: [string map {\n { }} $names]"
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
    foreach name $names {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            error "eco reopen: no net $name"
        }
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
    save_stage 5_eco
    exit
}

open_stage 5_route

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------
# A cell of another threshold has the same layout apart from its implant, so
# swapping it on a setup path leaves every wire in place. Each round moves the
# cells of the failing paths one step faster (R to L, L to SL), and a swap
# that breaks hold is taken back.
proc faster_cell {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            foreach pattern $::dont_use_cells {
                if {[string match $pattern $name]} { return "" }
            }
            set cells [get_lib_cells -quiet */$name]
            if {[llength $cells] > 0} { return $name }
        }
    }
    return ""
}

# The swaps aim 5 ps past zero, because sign-off's extraction reads a few
# picoseconds off the flow's.
proc swap_for_setup {chosen} {
    set setup_margin 5.0
    set swapped 0
    set hold_floor [expr {min(0.0, [worst_slack -min])}]
    for {set round 0} {$round < 12} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin -sort_by_slack]
        if {[llength $ends] == 0} break
        set instances {}
        foreach end $ends {
            foreach pin [[$end path] pins] {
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

# ------------------------------------------------------------------------------
# Applying the swaps
# ------------------------------------------------------------------------------
# Extraction drops the router's patches from the database, so the swaps are
# chosen in one session and applied to the routed database in a second.
set swaps $build_dir/5_eco.swaps
if {$::env(ECO_STEP) eq "apply"} {
    set block [ord::get_db_block]
    set handle [open $swaps]
    foreach line [split [string trim [read $handle]] \n] {
        if {$line eq ""} continue
        lassign $line name master
        set instance [$block findInst $name]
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
write_spef $build_dir/5_eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_eco_before.spef
}
report_stage 5_route

set chosen [swap_for_setup {}]
report_stage 5_eco
report_vt_mix

set handle [open $swaps w]
dict for {name master} $chosen {
    puts $handle [list $name $master]
}
close $handle
