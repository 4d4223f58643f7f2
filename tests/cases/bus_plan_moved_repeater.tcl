# ==============================================================================
# bus_plan_moved_repeater.tcl : bus plan check on a broken placed top
# ==============================================================================
# One repeater is moved below the band and one status register out of its
# channel, in memory only; scripts/bus_plan.tcl must fail on both.
read_db [expr {[info exists ::env(BUS_DB)] ? $::env(BUS_DB) : "build/tuba_sfg/3_place.odb"}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set repeater [$block findInst bus_repeater_1_east_100]
lassign [$repeater getLocation] x y
$repeater setPlacementStatus PLACED
$repeater setLocation $x [expr {round(40.0 * $dbu)}]

foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\?\[2\\?\]\.u_station\.status} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {round(800.0 * $dbu)}] [lindex [$inst getLocation] 1]
        break
    }
}
set ::env(BUS_DB) "3_place.odb with bus_repeater_1_east_100 at y 40 um and a status register of station 2 at x 800 um, not saved"
source scripts/bus_plan.tcl
