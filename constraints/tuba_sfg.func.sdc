# ==============================================================================
# tuba_sfg.func.sdc : strip top level, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# The chip holds every scan input low in this mode, as the integration notes
# require, so no register sees a scan input change. The scan links from the
# west edge to the partitions are long plain wires, timed in shift mode.
set_case_analysis 0 [get_ports scan_in*]

# scan_en and the scan inputs of chains 4 to 9 reach stations 1 to 3 and
# u_interp1 to u_interp3 on lanes through the interpolators' feedthroughs,
# whose arcs carry no case value, so the values are set again where the
# lanes leave each copy.
set scan_lanes {}
foreach copy {0 1 2} {
    foreach lane {211 212 213 214 215 216 217} {
        lappend scan_lanes u_interp$copy/ft_east_out\[$lane\]
    }
}
set_case_analysis 0 [get_pins $scan_lanes]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------
set north_outputs [get_ports coef*]
set west_outputs  [get_ports {scn_ready rpl_valid rpl_data[*] scan_out[*]}]

# The timing model is written without drivers, because write_timing_model adds
# the clock driver's delay to every arc.
if {![info exists ::timing_model] || !$::timing_model} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 $north_outputs
set_load 5 $west_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# West edge: scenario, reply, reset and scan
# ------------------------------------------------------------------------------
set_input_delay  {*}$outside -max 445 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min   0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 445 $west_outputs
set_output_delay {*}$outside -min   0 $west_outputs

# The tester samples scan_out only in shift mode, which has constraints of its
# own. The last register of each chain also drives scan_out in this mode, over
# the same long links, so only its hold to the port is checked here.
set_false_path -setup -to [get_ports scan_out*]

# ------------------------------------------------------------------------------
# North edge: coefficient streams
# ------------------------------------------------------------------------------
set_output_delay {*}$outside -max 355 $north_outputs
set_output_delay {*}$outside -min   0 $north_outputs
