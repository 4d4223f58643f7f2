# ==============================================================================
# vt_share.tcl : threshold voltage mix of a level's cells
# ==============================================================================

set level    $::env(LEVEL)
set database [expr {[info exists ::env(VT_DB)] ? $::env(VT_DB) : "build/$level/final.odb"}]
set limit    25.0

proc fail {message} {
    puts "vt_share FAIL: $message"
    exit 1
}

# A session that has a design loaded already checks that design.
if {[ord::get_db_block] eq "NULL"} {
    if {![file readable $database]} {
        fail "no database $database"
    }
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no design"
}

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------
# Ties count as cells. Fill, decaps and taps are left out by class and by name,
# because the kit files decaps under CORE SPACER.
# Flavour counts
set counts  {SL 0 L 0 R 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts $flavour
    } else {
        lappend unknown $name
    }
}

# Unparsed cells
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {[llength $unknown] > 0} {
    fail "[llength $unknown] cells of no known flavour in $database, such as [lindex [lsort -unique $unknown] 0]"
}
if {$cells == 0} {
    fail "$database has no standard cells"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
# Shares and table
set shares [dict map {flavour count} $counts {expr {100.0 * $count / $cells}}]
set slvt   [dict get $shares SL]
set result [expr {$slvt <= $limit ? "PASS" : "FAIL"}]
puts [format "vt_share %s %s: SLVT %.1f%% of %d cells, limit %.0f%% (%s)" \
    $result $level $slvt $cells $limit $database]
puts [format "    %-6s %8s %8s" flavour cells share]
foreach {flavour label} {SL SLVT L LVT R RVT} {
    puts [format "    %-6s %8d %7.1f%%" $label [dict get $counts $flavour] [dict get $shares $flavour]]
}
if {$result eq "FAIL"} {
    exit 1
}
