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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# Scan data is captured only in shift mode, which has constraints of its own.
# With scan_en at 0 no register takes its scan input, so the long scan wires to
# the partitions carry no setup requirement here. Hold is still checked.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to   [get_ports scan_out*]

# ------------------------------------------------------------------------------
# North edge: coefficient streams
# ------------------------------------------------------------------------------
set_output_delay {*}$outside -max 355 $north_outputs
set_output_delay {*}$outside -min   0 $north_outputs
