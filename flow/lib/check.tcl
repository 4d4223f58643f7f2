# ==============================================================================
# check.tcl : constraint, macro and supply checks after global placement
# ==============================================================================
source [file join [file dirname [info script]] common.tcl]

set failures 0
proc verdict {name problems {note ""}} {
    global failures
    if {[llength $problems] == 0} {
        puts "check $name: PASS $note"
        return
    }
    incr failures
    puts "check $name: FAIL ([llength $problems])"
    foreach problem [lrange $problems 0 19] {
        puts "    $problem"
    }
}

read_db $build_dir/3_global.odb
read_corners
set_parasitics
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Any warning while the SDC is read means a name that matches nothing or a
# command that was not applied.
set mode $::env(MODE)
sta::redirect_string_begin
read_sdc constraints/$design.$mode.sdc
set messages [sta::redirect_string_end]
verdict "sdc $mode" [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift mode the flops behind a gate launch nothing, and the scan inputs and
# scan outputs that they feed are unconstrained. Those endpoints are counted
# and let through.
proc behind_gate {pin} {
    set block [ord::get_db_block]
    if {[string first / $pin] < 0} {
        set port [$block findBTerm $pin]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    } else {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
        if {$inst eq "NULL" || [file tail $pin] ne "SI"} {
            return 0
        }
        set net [[$inst findITerm SI] getNet]
    }
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            foreach iterm [[[$driver findITerm CLK] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                    return 1
                }
            }
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
set problems {}
set gated 0
foreach line [split $messages \n] {
    if {![regexp {\S} $line] || [regexp {unconstrained endpoints\.$} $line]} continue
    if {$mode eq "shift" && [behind_gate [string trim $line]]} {
        incr gated
        continue
    }
    lappend problems [string trim $line]
}
verdict "constrained $mode" $problems [expr {$gated ? "($gated scan endpoints behind clock gates)" : ""}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core     [$block getCoreArea]
set grid     [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set problems {}
set boxes    {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] &&
            [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend problems "$name overlaps $other"
        }
    }
    lappend boxes $name $box
}
if {[llength $boxes] == 0 && $level ne "tuba_sfg"} {
    lappend problems "no macro found"
}
verdict macros $problems

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
# Supply pins must sit on supply nets. The grid is then traced on a legalized
# copy of the placement, which is not saved.
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
verdict "supply pins" $problems

detailed_placement -max_displacement $max_displacement
foreach net {VDD VSS} {
    sta::redirect_string_begin
    set status [catch {check_power_grid -net $net} message]
    set messages [sta::redirect_string_end]
    if {$status} {
        verdict "grid $net" [concat [list $message] [lsearch -all -inline [split $messages \n] *PSM*]]
    } else {
        verdict "grid $net" {}
    }
}

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
puts "check: all passed"
