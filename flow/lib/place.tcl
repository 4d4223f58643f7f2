# ==============================================================================
# place.tcl : electrical and setup repair, legal placement
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]

open_stage 3_global
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $buffer_cell
repair_design
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_stage design

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
repair_timing -setup -repair_tns 100 -max_passes 4 -skip_pin_swap
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_stage 3_place
report_vt_mix

save_stage 3_place
save_picture 3_place
