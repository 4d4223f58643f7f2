# ==============================================================================
# setup.tcl : strip top level settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set design       tuba_sfg
set rtl_files    [lsort [glob rtl/common/*.sv rtl/top/*.sv rtl/gen/*.sv rtl/interp/*.sv]]
set blackboxes   {tuba_gen tuba_interp}
set keep_modules {sfg_station*}
set clock_period 889

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The partitions fill most of the strip, so the utilization target is theirs
# plus the top logic. Width from the west: 2 um margin, generator 189, top
# logic 42, channel 10, interpolators 3 x 254 + 244, 4 um margin.
set core_width        1253.0
set core_height       162.0
set target_util       87
set top_routing_layer M7
set top_supply_layer  M9
set macro_halo        {1.0 1.0}
set pin_channel       6.0
set pin_sides         {coef* top * left}
# The clock tree stands in the strip's first eight rows (0.27 to 2.43 um),
# which stay open under the interpolators on every layer.
set tree_strip_top    2.43
# Middles of the two supply pairs inside the bus band, in the interpolator's
# coordinates. The partition keeps its feedthrough pins 1 um clear of each.
set band_supply_pairs {102.9 119.7}

set extra_lefs {}
set extra_libs {slow {} fast {}}
foreach partition {tuba_gen tuba_interp} {
    lappend extra_lefs build/$partition/views/$partition.lef
    dict lappend extra_libs slow build/$partition/views/${partition}_slow.lib
    dict lappend extra_libs fast build/$partition/views/${partition}_fast.lib
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The top's long wires are the buses on M6 over the interpolators with drops
# on M7, so wires are estimated on those layers instead of the kit's average.
set signal_layers    {M6 M7}
set place_density    0.60
set scan_chains      {10 11}
set scan_interleave  1
# Stations 1 to 3 stand beyond u_interp0, so each heads the chains of the
# interpolator east of it rather than joining the top's, and takes scan_en
# from the lane in its channel, the net on its clock gate.
set scan_heads {
    {^g_lane\\?\[1\\?\]\.u_station\.} u_interp1
    {^g_lane\\?\[2\\?\]\.u_station\.} u_interp2
    {^g_lane\\?\[3\\?\]\.u_station\.} u_interp3
}
set scan_local_enables {{^g_lane\\?\[[123]\\?\]\.u_station\.}}
# The constraints hold scan_en again where its lane leaves each copy, and
# repair frees those pins with the port.
set scan_enable_pins {u_interp0/ft_east_out[211] u_interp1/ft_east_out[211] u_interp2/ft_east_out[211]}
# The ingress registers run along the channel under the generator, and the
# timing-driven placer leaves some of them up to 55 um inside the generator's
# outline. Repair buffers on long wires can land over the middle of an
# interpolator, 122 um from the nearest channel, or of the generator, 70 um
# from the nearest row. So the legalizer may move cells 130 um along the strip
# and 90 um across it.
set max_displacement {130 90}
# The global placer's timing iterations keep about 3,200 buffers that were
# sized for a placement still spreading. On route-28 placement left the gain
# rotator at -115.1 ps with eight of them on its worst path; with them taken
# out of that placed database, repair_design and the stage's setup repair
# met setup (+0.3 ps) with 2,522 fewer cells.
set place_drop_global_buffers 1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_adjustment  0.25
# Over the interpolators M6 carries only the bus band, whose tracks the
# hops need in full: global routing gave 3 tracks in each 0.57 um cell there
# at the common adjustment.
set layer_adjustments {M6 0.0}
set hold_margin       6
