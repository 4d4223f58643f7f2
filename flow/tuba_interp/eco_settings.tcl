# ==============================================================================
# eco_settings.tcl : interpolator settings of the ECO stage
# ==============================================================================

# Slew repair left two loads of net1740 over the limit at SS (route-15), whose
# BUFx2 driver reads well under it, so drivers of such loads are sized up.
set eco_load_slew_sizing 1

# The swaps aim 20 ps past zero. The stage's own timing of the port paths
# reads up to about 10 ps kinder than sign-off's: on route-18 the swaps ended
# at 6.8 ps, the final stage read 1.1 ps and sign-off -0.9 ps on tw_data[104]
# behind its two hold cells, and with the swaps aimed 10 ps past zero
# (tuba_interp route-20) the stage read 10.0 ps, the final stage 1.5 ps and
# sign-off -0.3 ps on the same path. The port budgets' reference register,
# the one nearest the mean clock arrival, was another in each read, and the
# stage's report times it 7.8 ps earlier than the final stage's. The hold
# cells on that path leave 48 ps of hold at FF. Those two cells, HB4xp67 in
# RVT, are in the list of cells that no repair may add, so the swaps passed
# them over (route-20, and again with the swaps aimed 20 ps past zero, where
# the stage read 9.9 ps on the path): the delay cells may take a faster
# threshold in place.
set eco_setup_margin 20.0
set eco_swap_hold_cells 1
