# ==============================================================================
# hop_slew.tcl : slew at the far ends of the nets across the interpolators
# ==============================================================================
# Extracts a routed stage of the strip and reports, at SS in the functional
# mode, every pin over its slew limit, and how many of them are the far ends
# of the bus hops (the repeater or station register that a hop feeds). Cut
# resistances are the kit's values of setRC.tcl, in ohms, as sign-off's
# extraction sets them. It reports figures and judges nothing; sign-off's
# electrical check is the judge.
#
# Slew figures are in ps, the unit of the kit's Liberty.
#
# Usage: LEVEL=tuba_sfg BUILD_DIR=build/tuba_sfg THREADS=4 STAGE=5_route \
#        openroad -no_init -exit scripts/hop_slew.tcl
source flow/lib/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "5_route"}]
open_stage $stage
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/${stage}_hop_slew.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set report $build_dir/${stage}_hop_slew.rpt
report_check_types -max_slew -violators -corner slow > $report

# Far ends of the hops: the loads of every net named bus_hop_*
set far_ends {}
foreach net [get_nets -quiet bus_hop_*] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set far_ends [get_full_name $pin] 1
    }
}
if {[dict size $far_ends] == 0} {
    error "hop_slew: no bus_hop_* net in $stage"
}
set handle [open $report]
set over 0
set hop_over 0
set worst 0.0
set seen {}
while {[gets $handle line] >= 0} {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} continue
    if {[dict exists $seen $pin]} continue
    dict set seen $pin 1
    incr over
    if {[dict exists $far_ends $pin]} {
        incr hop_over
        set worst [expr {max($worst, $slew)}]
    }
}
close $handle
puts [format "hop_slew %s: %d pins over the slew limit at SS, %d of them hop far ends (worst %s ps) of %d" \
    $stage $over $hop_over $worst [dict size $far_ends]]
