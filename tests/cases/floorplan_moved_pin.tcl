# ==============================================================================
# floorplan_moved_pin.tcl : floorplan check on misplaced feedthrough pins
# ==============================================================================
# One feedthrough pin is put on M4 and one moved 1 um east of its column, in
# memory only; scripts/check_floorplan.tcl must fail on both.
set ::env(LEVEL) tuba_interp
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/tuba_interp/3_global.odb"}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc move_pin {name layer dx} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set rect  [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$rect
    $bpin setPlacementStatus FIRM
}
move_pin {ft_east_in[5]} M4 0
move_pin {ft_east_out[100]} M5 [expr {round(1.0 * $dbu)}]

set ::env(CHECK_DB) "3_global.odb with ft_east_in\[5\] on M4 and ft_east_out\[100\] 1 um east, not saved"
source scripts/check_floorplan.tcl
