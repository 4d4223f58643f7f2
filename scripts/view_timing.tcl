# ==============================================================================
# view_timing.tcl : a partition's port timing from its netlist and SPEF
# ==============================================================================

set level  $::env(LEVEL)
set corner $::env(CORNER)
set folder $::env(VIEW_DIR)

proc fail {message} {
    puts "view_timing FAIL $::level $::corner: $message"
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

# ------------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ------------------------------------------------------------------------------
# The session reads what the view writer reads: one corner, the typical
# SRAM models, the functional constraints without drivers, and the SPEF
# after the constraints.
foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
read_verilog [need $folder/$level.v]
link_design $level

set ::clock_tree_built 1
set ::timing_model 1
read_sdc [need constraints/$level.func.sdc]
set_propagated_clock [all_clocks]
read_spef [need $folder/${level}_$corner.spef]

# A driver whose output has no net carries no parasitics and is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "unreadable annotation report: $annotation"
}
set bare $partial
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
    if {[string match Found* $line]} break
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
        fail "unreadable annotation report line: $line"
    }
    if {[$pin net] ne "NULL"} {
        incr bare
    }
}
puts "annotation $bare"

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------
proc inside {pin} {
    return [expr {[string first / [get_full_name $pin]] >= 0}]
}

proc span {path} {
    set points [get_property $path points]
    return [list [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival]]
}

proc paths {args} {
    return [find_timing_paths {*}$args -sort_by_slack -group_path_count 20 -endpoint_path_count 20]
}

# A view names its setup, hold and clock-to-output arcs by the clock's pin.
if {[llength [all_clocks]] != 1} {
    fail "[llength [all_clocks]] clocks, where a partition has one"
}
set clock_pin [get_full_name [get_property [lindex [all_clocks] 0] sources]]
set inputs    [all_inputs -no_clocks]
set outputs   [all_outputs]
foreach port $outputs {
    puts [format "load %s %.4f" [get_full_name $port] \
        [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]]
}

# Setup and hold at the inputs, derated as sign-off times the partition
foreach port $inputs {
    foreach rise_fall {rise fall} {
        foreach {check side} {setup max hold min} {
            set worst ""
            foreach path [paths -${rise_fall}_from $port -path_delay $side] {
                if {![inside [get_property $path endpoint]]} continue
                lassign [span $path] start end
                set clock  [sta::time_sta_ui [$path target_clk_delay]]
                set margin [sta::time_sta_ui [$path margin]]
                set value [expr {$side eq "max" ? $end - $start - $clock + $margin : $clock - $end + $start + $margin}]
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                }
            }
            if {$worst ne ""} {
                puts [format "figure %s %s %s %s %s %.3f" $check [get_full_name $port] $clock_pin $rise_fall $side $worst]
            }
        }
    }
}

# Clock-to-output and through arcs, nominal, because a top derates the
# model's delay arcs as it does its own cells
unset_timing_derate
foreach port $outputs {
    foreach rise_fall {rise fall} {
        foreach side {max min} {
            foreach path [paths -${rise_fall}_to $port -path_delay $side] {
                if {[inside [get_property $path startpoint]]} {
                    set end [lindex [span $path] 1]
                    puts [format "figure clock_to_output %s %s %s %s %.3f" [get_full_name $port] $clock_pin $rise_fall $side $end]
                    break
                }
            }
        }
    }
}

foreach port $inputs {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
        if {[inside $end]} continue
        foreach rise_fall {rise fall} {
            foreach side {max min} {
                set path [lindex [paths -from $port -${rise_fall}_to $end -path_delay $side] 0]
                if {$path eq ""} continue
                lassign [span $path] start finish
                puts [format "figure through %s %s %s %s %.3f" [get_full_name $end] [get_full_name $port] \
                    $rise_fall $side [expr {$finish - $start}]]
            }
        }
    }
}
puts "view_timing done $level $corner"
