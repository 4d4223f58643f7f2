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
# plus the top logic at the plan's size.
set core_width        1185.0
set core_height       162.0
set target_util       87
set top_routing_layer M7
set top_supply_layer  M9
set macro_halo        {1.0 1.0}
set pin_channel       6.0
set pin_sides         {coef* top * left}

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
set place_density    0.60
set scan_chains      {10 11}
# The ingress registers crowd the channel under the generator next to the west
# pins, so the legalizer may move cells up to 108 um along it.
set max_displacement {108 27}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin       6
