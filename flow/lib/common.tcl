# ==============================================================================
# common.tcl : session setup for every OpenROAD stage
# ==============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/$level/setup.tcl

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# Every kit macro has a typical view only. The fast corner gets a copy under
# its own library name, because OpenSTA skips a library it has already read.
proc macro_view {lib corner} {
    if {$corner eq "slow"} {
        return $lib
    }
    set name [file rootname [file tail $lib]]
    set copy $::build_dir/kit/${name}_$corner.lib
    if {![file exists $copy]} {
        file mkdir [file dirname $copy]
        set handle [open $lib]
        set text [read $handle]
        close $handle
        regsub "library\\(\\s*$name\\s*\\)" $text "library(${name}_$corner)" text
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
    }
    return $copy
}

proc read_corners {} {
    global macro_libs extra_libs
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach lib [corner_libs $kit_corner] {
            read_liberty -corner $corner $lib
        }
        foreach lib $macro_libs {
            read_liberty -corner $corner [macro_view $lib $corner]
        }
        if {[info exists extra_libs]} {
            foreach lib [dict get $extra_libs $corner] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

proc read_lefs {} {
    global tech_lef cell_lefs macro_lefs extra_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[info exists extra_lefs]} {
        foreach lef $extra_lefs {
            read_lef $lef
        }
    }
}

proc set_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The kit's clock estimate is 51 ohm/um; the tree is routed on M5 (19).
    set_wire_rc -clock -layer M5
    if {[info exists ::signal_layers]} {
        set_wire_rc -signal -layers $::signal_layers
    }
}

# From the tree on, port budgets count from the mean register arrival.
proc open_stage {stage} {
    global build_dir design
    read_db $build_dir/$stage.odb
    read_corners
    set ::clock_tree_built [expr {$stage ni {2_floorplan 3_global 3_place}}]
    read_sdc constraints/$design.func.sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_parasitics
    set_dont_use $::dont_use_cells
}

# Cells added by repair reach the supplies only through global_connect.
proc save_stage {stage} {
    global build_dir
    global_connect
    write_db $build_dir/$stage.odb
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
proc report_stage {stage} {
    global build_dir
    set report $build_dir/$stage.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 -corner slow > $report
    report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    puts [format "%-10s wns %7.1f ps  tns %9.1f ps  hold %6.1f ps  cells %d" $stage \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
        [llength [get_cells *]]]
}

proc report_vt_mix {} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    dict for {flavour count} $counts {
        puts [format "vt %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The GUI cannot write images in a headless session here, so the picture is
# drawn by KLayout from the stage's DEF.
proc save_picture {stage} {
    global build_dir flow_dir tech_lef cell_lefs macro_lefs extra_lefs
    set def $build_dir/$stage.def
    write_def $def
    set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
    if {[info exists extra_lefs]} {
        lappend lefs {*}$extra_lefs
    }
    exec klayout -zz -r $flow_dir/lib/picture.py -rd design=$def -rd lefs=[join $lefs ,] \
        -rd picture=$build_dir/$stage.png >@ stdout 2>@ stderr
    file delete $def
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# The setup's pin_sides pairs a name pattern with an edge; the first match wins.
proc ports_by_side {} {
    global pin_sides
    set sides {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        foreach {pattern side} $pin_sides {
            if {[string match $pattern [$port getName]]} {
                dict lappend sides $side [$port getName]
                break
            }
        }
    }
    return $sides
}
