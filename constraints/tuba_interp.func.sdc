# ==============================================================================
# tuba_interp.func.sdc : interpolator partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The banks have a typical view only, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set reset         [get_ports rst_n]
set feed_inputs   [get_ports {ft_east_in[*] ft_west_in[*]}]
set feed_outputs  [get_ports {ft_east_out[*] ft_west_out[*]}]
set inputs  {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "rst_n" && ![string match ft_* [get_full_name $port]]} {
        lappend inputs $port
    }
}
set outputs {}
foreach port [all_outputs] {
    if {![string match ft_* [get_full_name $port]]} {
        lappend outputs $port
    }
}

# The timing model is written without drivers, because write_timing_model adds
# the clock driver's delay to every arc. The clock pin is driven by a leaf of
# the top's clock trunk.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# The through inputs take the half hop's far-end slew, 160, 150 and 145 ps at
# SS, TT and FF, and no driver, because the input delay already holds the
# channel repeater outside. A session with both corners takes the SS slew for
# max paths and the FF slew for min paths.
#
# Sign-off takes no input without a driving cell. Its sessions drive the
# through inputs from the weakest inverter, with input edges set for each
# corner so that a pin loaded by a BUFx12f input alone gets at least the slew
# above on both edges. The inverter's own delay then adds to every through
# path.
set feed_slews {slow 160 typical 150 fast 145}
if {![info exists ::timing_model] || !$::timing_model} {
    if {[info exists ::env(SIGNOFF_ROLE)]} {
        set feed_edges [dict get {slow {400 270} typical {500 370} fast {600 480}} $::env(SIGNOFF_ROLE)]
        set_driving_cell -lib_cell INVxp33_ASAP7_75t_R -pin Y -input_transition_rise [lindex $feed_edges 0] \
            -input_transition_fall [lindex $feed_edges 1] $feed_inputs
    } elseif {[info exists ::env(VIEW_CORNER)]} {
        set_input_transition [dict get $feed_slews $::env(VIEW_CORNER)] $feed_inputs
    } else {
        set_input_transition -max [dict get $feed_slews slow] $feed_inputs
        set_input_transition -min [dict get $feed_slews fast] $feed_inputs
    }
}
set_load 3 $outputs
# A through output drives a half hop with the pin and the tap at its far end
# (specification, section 7.1).
set_load 38 $feed_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Feedthroughs
# ------------------------------------------------------------------------------
# A broadcast lane crosses three copies of the partition in one cycle, from
# the broadcast register to station 3, so each through path gets 89 ps (10% of
# the period). The half hops, channel repeaters and register overhead outside
# take the rest: 386 ps before the input and 387 ps after the output.
set_input_delay  {*}$outside -max 386 $feed_inputs
set_input_delay  {*}$outside -min   0 $feed_inputs
set_output_delay {*}$outside -max 387 $feed_outputs
set_output_delay {*}$outside -min   0 $feed_outputs

# ------------------------------------------------------------------------------
# Broadcast, configuration and coefficient ports
# ------------------------------------------------------------------------------
# Every port is registered next to its pin. The top owns 65% of the period
# (578 ps) from its station register and to the convolver output register.
set_input_delay  {*}$outside -max 578 $inputs
set_input_delay  {*}$outside -min   0 $inputs
set_output_delay {*}$outside -max 578 $outputs
set_output_delay {*}$outside -min   0 $outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
# The reset is not registered in the partition. The last register of the top's
# reset pipeline sits at this pin, so the top keeps 200 ps (clock-to-output and
# the pin buffer) and the reset tree inside gets the rest of the period.
set_input_delay  {*}$outside -max 200 $reset
set_input_delay  {*}$outside -min   0 $reset
