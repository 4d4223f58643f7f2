# ==============================================================================
# tuba_sfg.shift.sdc : strip top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# Every scan flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# scan_en reaches stations 1 to 3 and u_interp1 to u_interp3 on a lane
# through the interpolators' feedthroughs, whose arcs carry no case value,
# so it is set again where the lane leaves each copy.
set_case_analysis 1 [get_pins {u_interp0/ft_east_out[211] u_interp1/ft_east_out[211] u_interp2/ft_east_out[211]}]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Tester ports
# ------------------------------------------------------------------------------
# The tester drives and samples every pin at 100 MHz with 3 ns on each side.
set_input_delay  {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min    0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]
