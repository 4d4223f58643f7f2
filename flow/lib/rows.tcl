# ==============================================================================
# rows.tcl : fixed cells laid along the rows of a box
# ==============================================================================

# Cells fill the box row by row from its bottom, skipping sites that fixed
# cells already take, and are fixed for the placers.
proc fill_rows {insts x_min x_max y_min y_max} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set site  [expr {round($::site_width * $dbu)}]
    set left  [expr {round($x_min * $dbu)}]
    set right [expr {round($x_max * $dbu)}]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y_min * $dbu || [$box yMax] > $y_max * $dbu} continue
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        lappend rows [list [$box yMin] $row]
    }
    set taken {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set queue $insts
    foreach entry [lsort -integer -index 0 $rows] {
        lassign $entry y row
        set origin [[$row getBBox] xMin]
        set limit  [expr {min($right, [[$row getBBox] xMax])}]
        set x [expr {$origin + ((max($left, $origin) - $origin + $site - 1) / $site) * $site}]
        while {[llength $queue] > 0} {
            set inst  [lindex $queue 0]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $limit} break
            set clash ""
            foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clash [lindex $span 1]
                }
            }
            if {$clash ne ""} {
                set x [expr {$origin + (($clash - $origin + $site - 1) / $site) * $site}]
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set x [expr {$x + $width}]
            set queue [lrange $queue 1 end]
        }
        if {[llength $queue] == 0} break
    }
    if {[llength $queue] > 0} {
        error "floorplan: [llength $queue] cells do not fit the box at $x_min um"
    }
}
