# ==============================================================================
# setup.tcl : interpolator partition settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set design       tuba_interp
set rtl_files    [lsort [glob rtl/common/*.sv rtl/interp/*.sv]]
set blackboxes   {}
set keep_modules {}
set clock_period 889
# The feedthrough repeaters drive the ft_*_out ports without a buffer between.
set hidden_wires {*.u_feedthrough.out}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set core_width        244.0
set core_height       150.0
set target_util       52
set top_routing_layer M5
set top_supply_layer  M5
set macro_halo        {1.0 2.0}
set pin_channel       6.0
set pin_sides         {coef_* top ft_* inside * left}

# Feedthroughs
# The top's bus band in the partition's coordinates, and the rows in it under
# the two M6 supply pairs that the top's 5.6 um strap lattice puts over each
# interpolator (bottom and top of each run of rows). The top's strap script
# stops if a pin lies under one of its straps.
set bus_band          {81.54 131.22}
set band_strap_rows   {101.79 103.95 118.53 120.96}
set feed_repeater     BUFx12f_ASAP7_75t_L
# Space kept between a pin column and the M5 straps beside it
set feed_clearance    0.144
set feed_pin_length   0.144

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.55
set scan_chains      {0 1}
set max_displacement {27 27}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_adjustment  0.25
# The setup repair after global routing removes no buffers (see groute.tcl).
set groute_skip_buffer_removal 1
# The partition's M5 is blocked over the lanes' rows (floorplan), so a clock
# net that crosses those 45 um of rows needs M3, the other vertical layer.
set clock_bottom_layer M3
# Extracted hold at FF read up to 15 ps under the global-route estimate on
# port and scan-input paths, and flat timing reads a block 4 to 6 ps worse.
set hold_margin       15
