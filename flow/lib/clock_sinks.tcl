# ==============================================================================
# clock_sinks.tcl : macro clock pins moved onto the register tree
# ==============================================================================

# Clock pins of every SRAM, with the net each was on, taken off that net.
proc detach_macro_clocks {} {
    global sram_clock_pin
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set iterm [$inst findITerm $sram_clock_pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend pins [list $inst [$net getName]]
        $iterm disconnect
    }
    puts "clock: [llength $pins] macro clock pins taken off the tree"
    return $pins
}

# The net at the head of a buffered clock branch, or empty behind a gate.
proc clock_branch_root {net} {
    global clock_root_memo
    set name [$net getName]
    if {[info exists clock_root_memo($name)]} {
        return $clock_root_memo($name)
    }
    set root ""
    if {[llength [$net getBTerms]] > 0} {
        set root $name
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set input [[$iterm getInst] findITerm A]
                set root [clock_branch_root [$input getNet]]
            }
            break
        }
    }
    set clock_root_memo($name) $root
    return $root
}

# Each SRAM clock pin gets a buffer of its own on the branch of the nearest
# flop whose branch starts at the net that the pin was on, so no clock gate
# comes between. An SRAM pin loads as much as fifty flops, so two of them on
# one leaf would slow it. The buffer hangs sram_clock_lift levels above the
# leaves, which clocks the SRAM a little ahead of its flops. Its inputs need
# 50 ps of hold and its read path gains what they lose.
proc attach_macro_clocks {pins} {
    global sram_clock_pin sram_clock_buffer sram_clock_lift
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $sram_clock_buffer]
    set flops {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $net]
    }

    set index 0
    foreach pin $pins {
        lassign $pin inst root
        set iterm [$inst findITerm $sram_clock_pin]
        lassign [$iterm getAvgXY] found px py
        set best ""
        set best_distance 1e18
        foreach flop $flops {
            lassign $flop x y net
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance >= $best_distance} continue
            if {[clock_branch_root $net] ne $root} continue
            set best $net
            set best_distance $distance
        }
        if {$best eq ""} {
            error "clock: no flop on the branch of $root near [$inst getName]"
        }

        set parent $best
        for {set level 0} {$level < $sram_clock_lift} {incr level} {
            foreach other [$parent getITerms] {
                if {[$other isOutputSignal]} {
                    set parent [[[$other getInst] findITerm A] getNet]
                    break
                }
            }
        }
        set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
        set net    [odb::dbNet_create $block clknet_sram_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation [expr {int($px)}] [expr {int($py)}]
        $buffer setPlacementStatus PLACED
        puts [format "clock: %s behind %s, %.1f um from its flop" [$inst getName] [$parent getName] \
            [expr {$best_distance / 1000.0}]]
        incr index
    }
}

# Register latency spread, and each SRAM clock pin's arrival against it.
proc report_clock_latency_spread {} {
    global sram_clock_pin
    report_clock_latency -digits 1
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set pin [get_pins [$inst getName]/$sram_clock_pin]
        puts [format "clock: %-40s arrival %6.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
    }
}
