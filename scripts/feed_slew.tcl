# ==============================================================================
# feed_slew.tcl : through input slew of tuba_interp
# ==============================================================================

set corner $::env(CORNER)
set folder $::env(VIEW_DIR)
set sdc    [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/tuba_interp.func.sdc"}]
set wanted [dict get {slow 160 typical 150 fast 145} $corner]

proc fail {message} {
    puts "feed_slew FAIL $::corner: $message"
    exit 1
}

proc need {file} {
    if {![file readable $file]} {
        fail "no file $file"
    }
    return $file
}

source flow/lib/platform.tcl

# ------------------------------------------------------------------------------
# Netlist, constraints and parasitics
# ------------------------------------------------------------------------------
# One corner, as sign-off reads it, with the drivers of the constraints. The
# constraints choose the driver's input edge by the role that sign-off sets.
foreach lib [concat [corner_libs [dict get {slow SS typical TT fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
read_verilog [need $folder/tuba_interp.v]
link_design tuba_interp

set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc [need $sdc]
set_propagated_clock [all_clocks]
read_spef [need $folder/tuba_interp_$corner.spef]

# ------------------------------------------------------------------------------
# Slew at each through input
# ------------------------------------------------------------------------------
set ports [get_ports -quiet {ft_east_in[*] ft_west_in[*]}]
if {[llength $ports] == 0} {
    fail "no through input"
}

set least ""
set low 0
foreach port $ports {
    set pin [sta::get_port_pin $port]
    set slew [expr {min([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$least eq "" || $slew < $least} {
        set least $slew
        set name [get_full_name $port]
    }
    if {$slew < $wanted} {
        incr low
    }
}

puts [format "feed_slew %s: %d through inputs, least slew %.1f ps at %s, at least %d ps wanted, %d below" \
          $corner [llength $ports] $least $name $wanted $low]
if {$low > 0} {
    fail "$low through inputs below $wanted ps"
}
puts "feed_slew PASS $corner"
