# ==============================================================================
# place.tcl : electrical and setup repair, legal placement
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]

open_stage 3_global
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Buffers that the global placer kept
# ------------------------------------------------------------------------------
# Timing-driven global placement repairs the design at each of its timing
# iterations and keeps the buffers (named place*), though they were sized for
# a placement that had not yet spread. A level may take them out here
# (place_drop_global_buffers), so that the repair below buffers the placement
# as it stands. remove_buffers with no name strips every buffer, so an empty
# list is never passed.
if {[info exists place_drop_global_buffers] && $place_drop_global_buffers} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^place[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend kept [$inst getName]
        }
    }
    if {[llength $kept] > 0} {
        remove_buffers {*}$kept
        estimate_parasitics -placement
    }
    puts "place: [llength $kept] buffers of the global placer taken out"
    report_stage unbuffered
}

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
