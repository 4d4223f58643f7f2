# ==============================================================================
# utilization.tcl : cell and macro area over core area at the floorplan
# ==============================================================================

set level    $::env(LEVEL)
set database [expr {[info exists ::env(UTIL_DB)] ? $::env(UTIL_DB) : "build/$level/2_floorplan.odb"}]
set band     3.0

proc fail {message} {
    puts "utilization FAIL: $message"
    exit 1
}

if {![file readable $database]} {
    fail "no database $database"
}
source flow/$level/setup.tcl
if {![info exists target_util]} {
    fail "flow/$level/setup.tcl sets no target_util"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
# Taps and end caps are left out, because the figure is taken on the netlist.
set scale      [expr {1.0 / [$block getDbUnitsPerMicron]}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * $scale * [$master getHeight] * $scale}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * $scale * [$core dy] * $scale}]
if {$core_area <= 0 || $cells == 0} {
    fail "$database has no core rows or no standard cells"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %s: %.1f%% (cells %d, %.0f um2; macros %.0f um2; core %.0f um2), target %s +- %.0f" \
    $level $percent $cells $cell_area $macro_area $core_area $target_util $band]
if {abs($percent - $target_util) > $band} {
    fail [format "%.1f%% is outside %s +- %.0f" $percent $target_util $band]
}
