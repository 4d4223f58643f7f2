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
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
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
# one leaf would slow it. The buffer hangs on the net of that branch at which
# the SRAM comes nearest sram_clock_lead ahead of the median flop. Its inputs
# need 50 ps of hold, and a late SRAM clock multiplied the hold buffers on
# its 137 inputs, while its read path gains what its inputs lose.
proc attach_macro_clocks {pins} {
    global sram_clock_pin sram_clock_buffer sram_clock_lead
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $sram_clock_buffer]
    estimate_parasitics -placement
    set flops {}
    set arrivals {}
    foreach inst [$block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || ![[$inst getMaster] isSequential]} continue
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $net [$inst getName]/CLK]
        lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $sram_clock_lead}]

    # Each SRAM's branch, from the nearest flop up to the root, with the pin
    # of each net nearest the SRAM.
    set index 0
    set sinks {}
    foreach pin $pins {
        lassign $pin inst root
        set iterm [$inst findITerm $sram_clock_pin]
        lassign [$iterm getAvgXY] found px py
        set best ""
        set best_distance 1e18
        foreach flop $flops {
            lassign $flop x y net probe
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance >= $best_distance} continue
            if {[clock_branch_root $net] ne $root} continue
            set best [list $net $probe]
            set best_distance $distance
        }
        if {$best eq ""} {
            error "clock: no flop on the branch of $root near [$inst getName]"
        }
        lassign $best net probe
        set branch {}
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            lappend branch [list $net $probe]
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
            set probe [$driver getName]/A
            set net [[$driver findITerm A] getNet]
        }

        set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
        set output [odb::dbNet_create $block clknet_sram_$index]
        $output setSigType CLOCK
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        $buffer setLocation [expr {int($px)}] [expr {int($py)}]
        $buffer setPlacementStatus PLACED
        lappend sinks [list $inst $buffer $branch]
        incr index
    }

    # The buffer stands at the SRAM pin. Its delay with the wire from the tree
    # is first taken as 30 ps, then measured and the choice made again.
    set delays [lrepeat [llength $sinks] 30.0]
    foreach pass {first second} {
        set updated {}
        foreach sink $sinks delay $delays {
            lassign $sink inst buffer branch
            set choice ""
            set miss 1e18
            foreach entry $branch {
                lassign $entry net probe
                set error [expr {abs([get_property [get_pins $probe] arrival_max_rise] + $delay - $target)}]
                if {$error < $miss} {
                    set choice $entry
                    set miss $error
                }
            }
            set input [$buffer findITerm A]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [lindex $choice 0]
            lappend updated $choice
        }
        estimate_parasitics -placement
        set delays {}
        foreach sink $sinks choice $updated {
            lassign $sink inst buffer branch
            set arrival [get_property [get_pins [$inst getName]/$sram_clock_pin] arrival_max_rise]
            lappend delays [expr {$arrival - [get_property [get_pins [lindex $choice 1]] arrival_max_rise]}]
            puts [format "clock: %s pass %s behind %s at %.1f ps" [$inst getName] $pass \
                [[lindex $choice 0] getName] $arrival]
        }
    }
    puts [format "clock: SRAMs aimed at %.1f ps" $target]
}

# Register latency spread, and each SRAM clock pin's arrival against it.
proc report_clock_latency_spread {} {
    global sram_clock_pin
    report_clock_latency -digits 1
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        if {[$inst findITerm $sram_clock_pin] eq "NULL"} continue
        set pin [get_pins [$inst getName]/$sram_clock_pin]
        puts [format "clock: %-40s arrival %6.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
    }
}
