# ==============================================================================
# abstract.tcl : LEF, Liberty, SPEF and SDC views of a level
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]

# The views come from the routed database. An early top may start from the
# tree's database, whose clock latency reads about 40 ps short of the routed
# one, so the top is timed again on the final views.
set source $::env(ABSTRACT_SOURCE)
read_db $build_dir/$source.odb
set views $build_dir/views
file mkdir $views

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
if {![info exists ::env(VIEW_CORNER)] && ![info exists ::env(VIEW_MODE)]} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # The level's own wires are kept out of its feedthrough strip by routing
    # blockages on its top layer. The obstruction of that layer is cut around
    # them, or the top's router finds no access to the pins inside. Blockages
    # over a macro keep the level's wires off the macro and stay covered.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set xs {}
    set ys {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $top_routing_layer} continue
        set over_macro 0
        foreach macro $macros {
            if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
                [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} { set over_macro 1 }
        }
        if {$over_macro} continue
        lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
        lappend ys [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
    }
    if {[llength $xs] > 0} {
        set hole [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                       [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        lassign $hole hole_x0 hole_y0 hole_x1 hole_y1

        # The level's own wires and vias on that layer inside the opening stay
        # obstructions where they reach past their net's pins along the pin.
        # tuba_interp route-18 lands a V4 on ft_west_out[4] 84 nm past the
        # pin's end, and the strip's route-30 put a V5 of another lane on
        # that M5 with no marker: sign-off's lvs found the short.
        set pin_boxes {}
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $top_routing_layer} continue
                    dict lappend pin_boxes [[$bterm getNet] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        set extras {}
        set paths [odb::dbWirePathItr]
        set path  [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set own [expr {[dict exists $pin_boxes [$net getName]] ? [dict get $pin_boxes [$net getName]] : {}}]
            $paths begin $wire
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $shape]} {
                    set segment [$shape cget -shape]
                    if {[$segment isVia]} {
                        set via [$segment getTechVia]
                        if {$via eq "NULL" || [[$via getTopLayer] getName] ne $top_routing_layer} continue
                    } elseif {[[$segment getTechLayer] getName] ne $top_routing_layer} {
                        continue
                    }
                    set box [list [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]]
                    lassign $box a b c d
                    if {$c / double($dbu) <= $hole_x0 || $a / double($dbu) >= $hole_x1 ||
                        $d / double($dbu) <= $hole_y0 || $b / double($dbu) >= $hole_y1} continue
                    set pieces [list $box]
                    foreach pin $own {
                        lassign $pin px0 py0 px1 py1
                        set kept {}
                        foreach piece $pieces {
                            lassign $piece a b c d
                            if {$c <= $px0 || $a >= $px1 || $d <= $py0 || $b >= $py1} {
                                lappend kept $piece
                                continue
                            }
                            if {$b < $py0} { lappend kept [list $a $b $c $py0] }
                            if {$d > $py1} { lappend kept [list $a $py1 $c $d] }
                        }
                        set pieces $kept
                    }
                    foreach piece $pieces {
                        lappend extras [lmap v $piece {expr {$v / double($dbu)}}]
                    }
                }
            }
        }
        set extras_written 0
        set handle [open $views/$design.lef]
        set lines [split [read $handle] \n]
        close $handle
        set text    {}
        set section ""
        set layer   ""
        set pins    {}
        set covers  {}
        foreach line $lines {
            if {[regexp {^\s*(OBS|PIN \S+)\s*$} $line -> section]} {
            } elseif {[regexp {^\s*(END\M|USE (POWER|GROUND))} $line]} {
                set section ""
            } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            } elseif {$layer eq $top_routing_layer && $section ne "" &&
                      [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
                if {$section ne "OBS"} {
                    lappend pins [list [lindex $section 1] $x0 $y0 $x1 $y1]
                } else {
                    set pieces [list [list $x0 $y0 $x1 $y1]]
                    if {$x0 < $hole_x1 && $x1 > $hole_x0 && $y0 < $hole_y1 && $y1 > $hole_y0} {
                        # The hole is clipped to the rectangle, which may end
                        # short of the blockages at the die's edge.
                        set cut_x0 [expr {max($x0, $hole_x0)}]
                        set cut_x1 [expr {min($x1, $hole_x1)}]
                        set pieces [list [list $x0 $y0 $hole_x0 $y1] [list $hole_x1 $y0 $x1 $y1] \
                            [list $cut_x0 $y0 $cut_x1 $hole_y0] [list $cut_x0 $hole_y1 $cut_x1 $y1]]
                    }
                    if {!$extras_written} {
                        lappend pieces {*}$extras
                        set extras_written 1
                    }
                    foreach piece $pieces {
                        lassign $piece a b c d
                        if {$c > $a && $d > $b} {
                            lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
                            lappend covers $piece
                        }
                    }
                    continue
                }
            }
            lappend text $line
        }

        # Signal pins off the die's edges must be clear of the obstruction.
        set die [$block getDieArea]
        set inner 0
        foreach pin $pins {
            lassign $pin name x0 y0 x1 y1
            if {$x0 * $dbu <= [$die xMin] || $y0 * $dbu <= [$die yMin] ||
                $x1 * $dbu >= [$die xMax] || $y1 * $dbu >= [$die yMax]} continue
            foreach cover $covers {
                lassign $cover a b c d
                if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
                    error "abstract: the $top_routing_layer obstruction covers pin $name"
                }
            }
            incr inner
        }
        set handle [open $views/$design.lef w]
        puts -nonewline $handle [join $text \n]
        close $handle
        if {[llength $extras] > 0 && !$extras_written} {
            error "abstract: no $top_routing_layer obstruction to hold [llength $extras] pieces of the level's wires"
        }
        puts [format "abstract: %s obstruction cut from %.3f %.3f to %.3f %.3f um around %d pins" \
            $top_routing_layer {*}$hole $inner]
        puts "abstract: [llength $extras] pieces of the level's own wires in the opening kept as obstruction"

    }
    exit
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# One corner in each session, because with several corners loaded every view
# gets the slow clock-to-output. A partition's Liberty view lies beside its LEF.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
if {[info exists extra_lefs]} {
    foreach lef $extra_lefs {
        read_liberty [file rootname $lef]_$corner.lib
    }
}
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------
# Each mode is written as the timer read it, with the reference pins of the
# port delays resolved, so the view needs none of the project's Tcl.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_sdc constraints/$design.$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/$design.$mode.sdc
    exit
}

# ------------------------------------------------------------------------------
# Liberty and SPEF
# ------------------------------------------------------------------------------
# The SDC leaves out its drivers here, because write_timing_model would add
# the clock driver's delay to every arc. The kit's extraction rules have one
# corner, so the three SPEF views hold the same extraction. extract_parasitics
# leaves the timer without parasitics, so the written SPEF is read back after
# the SDC, and the model is timed on exactly the view beside it.
set ::timing_model 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]
set_parasitics
if {$source eq "final"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# ------------------------------------------------------------------------------
# Derated check arcs
# ------------------------------------------------------------------------------
# write_timing_model drops the SDC's derates. A top derates the model's delay
# arcs as it does its own cells, but none of its check arcs, so every setup
# and hold constraint is written again as the derated timer reads it: the
# data delay from the pin to the register less the capture clock latency,
# plus the setup time, or the reverse plus the hold time.
proc derated_check {port rise_fall side} {
    set worst ""
    set paths [find_timing_paths -${rise_fall}_from $port -path_delay $side -sort_by_slack \
                   -group_path_count 20 -endpoint_path_count 1]
    foreach path $paths {
        if {[string first / [get_full_name [get_property $path endpoint]]] < 0} continue
        set points [get_property $path points]
        set data   [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set clock  [sta::time_sta_ui [$path target_clk_delay]]
        set margin [sta::time_sta_ui [$path margin]]
        set value  [expr {$side eq "max" ? $data - $clock + $margin : $clock - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

set handle [open $model]
set lines [split [read $handle] \n]
close $handle
set written {}
set check   ""
set table   ""
foreach line $lines {
    if {[regexp {^\s*(pin|timing)\(} $line]} {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        set check ""
    } elseif {[regexp {timing_type : (setup|hold)_(\w+);} $line -> check edge] && $edge ne "rising"} {
        error "$model: $pin has a $check check on a $edge clock edge"
    } elseif {$check ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> table template]} {
        if {$template ne "scalar"} {
            error "$model: $pin has a $check table, where a scalar was expected"
        }
    } elseif {$table ne "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
        set value [derated_check [get_ports $pin] $table [dict get {setup max hold min} $check]]
        if {$value eq ""} {
            error "$model: no timed $check path from $pin"
        }
        set line  [format {%svalues("%.5f");} $indent $value]
        set table ""
    }
    lappend written $line
}

# ------------------------------------------------------------------------------
# Delay arcs with the output nets
# ------------------------------------------------------------------------------
# write_timing_model times a delay arc to the output of the pin's driver into
# a lumped load, so the arc leaves out the partition's own net from the driver
# to the pin. Every delay and transition table is timed again on the netlist,
# nominal, with each port loaded by the table's load point less the pin's own
# capacitance, because a top adds that capacitance to the load that it reads
# the table at.
set pins   {}
set output 0
foreach line $written {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
        set output 0
        if {$group eq "bus"} {
            set pin ""
        }
    } elseif {$pin ne "" && [regexp {direction : output;} $line]} {
        set output 1
        dict set pins $pin capacitance 0.0
        dict set pins $pin arcs {}
    } elseif {$output && [regexp {^\s*capacitance : ([0-9.eE+-]+);} $line -> capacitance]} {
        dict set pins $pin capacitance $capacitance
    } elseif {$output && [regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {$output && [regexp {timing_type : (\w+);} $line -> kind]} {
        if {$kind ni {rising_edge combinational}} {
            error "$model: $pin has a $kind arc, whose delay is not timed again"
        }
        dict set pins $pin arcs $related $kind
    } elseif {$output && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
        set loads [lmap value [split $index ,] {string trim $value}]
        if {[dict exists $pins $pin loads] && [dict get $pins $pin loads] ne $loads} {
            error "$model: the tables of $pin have different load points"
        }
        dict set pins $pin loads $loads
    }
}
set pins [dict filter $pins script {pin data} {dict exists $data loads}]

proc port_delay {port related kind rise_fall} {
    if {$kind eq "combinational"} {
        set path [lindex [find_timing_paths -from [get_ports $related] -${rise_fall}_to $port \
                              -path_delay max] 0]
        if {$path eq ""} {
            return ""
        }
        set points [get_property $path points]
        return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    }
    foreach path [find_timing_paths -${rise_fall}_to $port -path_delay max -sort_by_slack \
                      -group_path_count 20 -endpoint_path_count 20] {
        if {[string first / [get_full_name [get_property $path startpoint]]] >= 0} {
            return [get_property [lindex [get_property $path points] end] arrival]
        }
    }
    return ""
}

# write_timing_model keeps an arc to an output that a false path ends at, so
# the exceptions at the outputs are dropped before the arcs are timed. The
# timer keeps a net's parasitics reduced for the load that it first timed the
# net with, so the SPEF is read again after every change of the loads. A load
# point under the pin's own capacitance is timed unloaded.
unset_timing_derate
unset_path_exceptions -setup -to [all_outputs]
set points 0
dict for {pin data} $pins {
    set points [expr {max($points, [llength [dict get $data loads]])}]
}
set timed {}
for {set point 0} {$point < $points} {incr point} {
    dict for {pin data} $pins {
        set load [lindex [dict get $data loads] $point]
        if {$load ne ""} {
            set_load [expr {max(0.0, $load - [dict get $data capacitance])}] [get_ports $pin]
        }
    }
    read_spef $views/${design}_$corner.spef
    dict for {pin data} $pins {
        if {[lindex [dict get $data loads] $point] eq ""} continue
        set port [get_ports $pin]
        foreach rise_fall {rise fall} {
            dict for {related kind} [dict get $data arcs] {
                set delay [port_delay $port $related $kind $rise_fall]
                if {$delay eq ""} {
                    error "$model: no timed path from $related to $pin"
                }
                dict lappend timed "$pin cell_$rise_fall $related" [format %.5f $delay]
            }
            dict lappend timed "$pin ${rise_fall}_transition" \
                [format %.5f [get_property $port slew_max_$rise_fall]]
        }
    }
}

set rewritten {}
set related   ""
foreach line $written {
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> group pin]} {
        set related ""
    } elseif {[regexp {related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*(cell_(rise|fall)|(rise|fall)_transition)\(} $line -> table]} {
    } elseif {[dict exists $pins $pin] && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent]} {
        set key [expr {[string match cell_* $table] ? "$pin $table $related" : "$pin $table"}]
        if {![dict exists $timed $key]} {
            error "$model: no timed values for the $table table of $pin"
        }
        set line [format {%svalues("%s");} $indent [join [dict get $timed $key] ,]]
    }
    lappend rewritten $line
}
set handle [open $model w]
puts -nonewline $handle [join $rewritten \n]
close $handle
