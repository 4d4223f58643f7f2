# ==============================================================================
# eco_settings.tcl : interpolator settings of the ECO stage
# ==============================================================================

# Slew repair left two loads of net1740 over the limit at SS (route-15), whose
# BUFx2 driver reads well under it, so drivers of such loads are sized up.
set eco_load_slew_sizing 1

# The swaps aim 10 ps past zero. On route-18 they ended at 6.8 ps on the
# stage's parasitics, the final stage read 1.1 ps on its extraction, and
# sign-off -0.9 ps, on tw_data[104] behind its two hold cells: the port
# budgets' reference register, the one nearest the mean clock arrival, was
# another in each of the three reads (2.0 ps apart at SS between the last
# two). The hold cells on that path leave 48 ps of hold at FF.
set eco_setup_margin 10.0
