# ==============================================================================
# clock.tcl : interpolator clock tree settings
# ==============================================================================

set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_size      20
set cluster_diameter  40

# SRAM clock pins
set sram_clock_pin    clk
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead   30

# Legalizing the hold buffers
set repair_displacement {27 27}
