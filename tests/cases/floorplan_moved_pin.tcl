# ==============================================================================
# floorplan_moved_pin.tcl : floorplan check on misplaced feedthrough pins
# ==============================================================================
# One feedthrough pin is put on M4, one moved 1 um east of its column, and the
# lane just below the lower band strap moved four M6 tracks up into the
# strap's rows, and one of the wide M5 blockages over the lanes' rows
# removed, in memory only; scripts/check_floorplan.tcl must fail on all four.
set ::env(LEVEL) tuba_interp
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/tuba_interp/3_global.odb"}]
source flow/tuba_interp/setup.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc move_pin {name layer dx dy} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set rect  [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$rect
    $bpin setPlacementStatus FIRM
}
move_pin {ft_east_in[5]} M4 0 0
move_pin {ft_east_out[100]} M5 [expr {round(1.0 * $dbu)}] 0

# Lane below the lower strap rows
set strap_bottom [expr {round([lindex $band_strap_rows 0] * $dbu)}]
set below {}
set below_y 0
foreach bterm [$block getBTerms] {
    if {![regexp {^ft_(east|west)_in\[(\d+)\]$} [$bterm getName] -> direction index]} continue
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $strap_bottom && $y > $below_y} {
        set below [list $direction $index]
        set below_y $y
    }
}
lassign $below direction index
foreach end {in out} {
    move_pin "ft_${direction}_$end\[$index\]" M5 0 [expr {round(0.256 * $dbu)}]
}

# One of the wide M5 blockages over the lanes' rows outside the strip
set removed ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M5" && [$box getDX] > round(1.0 * $dbu)} {
        set removed [format "%.3f to %.3f um" [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        odb::dbObstruction_destroy $obstruction
        break
    }
}
if {$removed eq ""} {
    error "floorplan_moved_pin: no wide M5 blockage to remove"
}

set ::env(CHECK_DB) "3_global.odb with ft_east_in\[5\] on M4, ft_east_out\[100\] 1 um east,\
    ft_${direction}_*\[$index\] in the strap rows and the M5 blockage from $removed removed, not saved"
source scripts/check_floorplan.tcl
