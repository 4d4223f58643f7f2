# ==============================================================================
# clock_arrivals.tcl : top clock arrivals by branch at one corner
# ==============================================================================
# Usage: CORNER=slow|typical|fast CLOCK_DB=build/tuba_sfg/4_cts.odb \
#        [CLOCK_TAPS=clk_leaf_*] openroad -no_init -exit scripts/clock_arrivals.tcl
# One corner is loaded, as sign-off loads it. Arrivals are the midpoint of the
# early and late arrival, a partition's registers its clock pin's arrival
# plus the midpoint of the insertion delays in its view of that corner.

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set db     [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/tuba_sfg/4_cts.odb"}]
set root   [file dirname [file dirname $db]]
set leaves [expr {[info exists ::env(CLOCK_TAPS)] ? $::env(CLOCK_TAPS) : "clk_leaf_*"}]

proc fail {message} {
    puts "clock_arrivals FAIL $::corner: $message"
    exit 1
}

if {![dict exists {slow SS typical TT fast FF} $corner]} {
    fail "CORNER must be slow, typical or fast"
}
if {![file readable $db]} {
    fail "no database $db"
}
source flow/lib/platform.tcl

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
read_db $db
foreach lib [corner_libs [dict get {slow SS typical TT fast FF} $corner]] {
    read_liberty $lib
}
set insertion [dict create]
foreach level {tuba_gen tuba_interp} {
    set view $root/$level/views/${level}_$corner.lib
    if {![file readable $view]} {
        fail "no view $view"
    }
    read_liberty $view
    set handle [open $view]
    set text [read $handle]
    close $handle
    set values {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"" \
                $text -> value]} {
            fail "no $kind in $view"
        }
        lappend values $value
    }
    dict set insertion $level [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set ::clock_tree_built 1
read_sdc constraints/tuba_sfg.func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layers {M6 M7}
estimate_parasitics -placement

proc arrival {pin} {
    set pin [get_pins $pin]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[string match $leaves [$inst getName]]} {
        lappend taps [$inst getName]
    }
}
if {[llength $taps] == 0} {
    fail "no tree leaves ($leaves)"
}
set tap_arrivals [lmap tap [lsort $taps] {arrival $tap/Y}]
foreach tap [lsort $taps] value $tap_arrivals {
    puts [format "tap       %-18s %7.1f ps" $tap $value]
}
puts [format "taps      %7.1f to %7.1f ps, skew %5.1f ps" [tcl::mathfunc::min {*}$tap_arrivals] \
    [tcl::mathfunc::max {*}$tap_arrivals] \
    [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------
# Top registers by unit: the west port registers (ingress and reply), each
# lane's station, and the rest of the top logic region. A partition's view
# counts among the registers and is left out here.
set groups [dict create]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || $cell in {tuba_gen tuba_interp}} continue
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
        set group station_$lane
    } elseif {[regexp {^u_(ingress|reply)\.} $name]} {
        set group ports
    } else {
        set group region
    }
    dict lappend groups $group [arrival $pin]
}
set means {}
foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set value [mean $values]
    lappend means $value
    puts [format "branch    %-18s %7.1f ps  %4d registers, %7.1f to %7.1f" $group $value [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
foreach {inst level} {u_gen tuba_gen u_interp0 tuba_interp u_interp1 tuba_interp u_interp2 tuba_interp
        u_interp3 tuba_interp} {
    set pin [arrival $inst/core_clk]
    set value [expr {$pin + [dict get $insertion $level]}]
    lappend means $value
    puts [format "branch    %-18s %7.1f ps  pin %7.1f plus %5.1f inside" $inst $value $pin [dict get $insertion $level]]
}
set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "branches  %7.1f to %7.1f ps, spread %5.1f ps" [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means] $spread]

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
puts [format "slack     setup %7.1f ps, hold %7.1f ps" [worst_slack -max] [worst_slack -min]]
