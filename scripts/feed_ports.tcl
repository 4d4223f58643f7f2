# ==============================================================================
# feed_ports.tcl : through port slew and delay of tuba_interp
# ==============================================================================

set corner $::env(CORNER)
set part   $::env(PART)
set build  [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/tuba_interp"}]
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tuba_interp.func.sdc"}]
set wanted [dict get {slow 160 typical 150 fast 145} $corner]

proc fail {message} {
    puts "feed_ports FAIL $::corner $::part: $message"
    exit 1
}

proc need {file} {
    if {![file readable $file]} {
        fail "no file $file"
    }
    return $file
}

if {$part ni {slew through}} {
    fail "PART must be slew or through"
}
source flow/lib/platform.tcl

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------
foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
read_verilog [need $build/final.v]
link_design tuba_interp
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# With sign-off's role the constraints drive the through inputs from
# sign-off's inverter. With the view writer's corner instead they give them
# the specified transition and no driver.
if {$part eq "slew"} {
    set ::env(SIGNOFF_ROLE) $corner
} else {
    set ::env(VIEW_CORNER) $corner
}
read_sdc [need $sdc]
set_propagated_clock [all_clocks]
read_spef [need $build/views/tuba_interp_$corner.spef]

set ports [get_ports -quiet {ft_east_in[*] ft_west_in[*]}]
if {[llength $ports] == 0} {
    fail "no through input"
}

# ------------------------------------------------------------------------------
# Slew of sign-off's driver at each through input
# ------------------------------------------------------------------------------
if {$part eq "slew"} {
    set least ""
    set low 0
    foreach port $ports {
        set pin [sta::get_port_pin $port]
        set slew [expr {min([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$least eq "" || $slew < $least} {
            set least $slew
            set least_port [get_full_name $port]
        }
        if {$slew < $wanted} {
            incr low
        }
    }
    puts [format "feed_ports %s slew: %d through inputs, least %.1f ps at %s, at least %d ps wanted, %d below" \
              $corner [llength $ports] $least $least_port $wanted $low]
    if {$low > 0} {
        fail "$low through inputs below $wanted ps"
    }
    puts "feed_ports PASS $corner slew"
    exit 0
}

# ------------------------------------------------------------------------------
# Through paths under the specified slew alone
# ------------------------------------------------------------------------------
set outputs [get_ports -quiet {ft_east_out[*] ft_west_out[*]}]
set paths [find_timing_paths -from $ports -to $outputs -path_delay max -sort_by_slack -group_path_count 1]
if {[llength $paths] == 0} {
    fail "no through path timed"
}
set path   [lindex $paths 0]
set slack  [get_property $path slack]
set points [get_property $path points]
set delay  [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
puts [format "feed_ports %s through: %d inputs, worst slack %.1f ps, %s to %s, %.1f ps after the input delay" \
          $corner [llength $ports] $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] $delay]
if {$slack < 0} {
    fail "through path slack $slack ps"
}
puts "feed_ports PASS $corner through"
