# ==============================================================================
# setup.tcl : generator partition settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set design       tuba_gen
set rtl_files    [lsort [glob rtl/common/*.sv rtl/gen/*.sv]]
set blackboxes   {}
set keep_modules {}
set clock_period 889

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The plan's 139 um core held 73% of the first netlist. The height stays at
# 140 um within the strip, so the core is widened to 54%.
set core_width        189.0
set core_height       140.0
set target_util       54
set top_routing_layer M6
set top_supply_layer  M6
set macro_halo        {1.0 2.0}
set pin_channel       6.0
set pin_sides         {* right}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.80
set scan_chains      {0 1}
set max_displacement {27 27}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_adjustment  0.25
# Extracted hold at FF read up to 15 ps under the global-route estimate on
# port and scan-input paths, and flat timing reads a block 4 to 6 ps worse.
set hold_margin       15
