# ==============================================================================
# eco_settings.tcl : interpolator settings of the ECO stage
# ==============================================================================

# Slew repair left two loads of net1740 over the limit at SS (route-15), whose
# BUFx2 driver reads well under it, so drivers of such loads are sized up.
set eco_load_slew_sizing 1
