# ==============================================================================
# insertion.tcl : partition clock insertion behind the top's pin pad
# ==============================================================================
# Run by sta from the checkout, one corner a session (CORNER slow or fast), on
# the strip's routed netlist and extraction (TOP_NETLIST, TOP_SPEF) with each
# partition's own (PARTITION_ROOT/LEVEL/final.*). PARTITIONS pairs each
# partition instance with its level, and PIN_PAD names the cell of the pad
# that drives a partition's clock pin. Prints one line a partition:
#
#   insertion INST CORNER PAD CHAINED WIRE REGISTERS
#
# CHAINED and WIRE are in ps from the input of the pad at the clock pin to
# the mean clock arrival of the partition's registers (clock gates and SRAMs
# left out), late at SS and early at FF, with another pad or the leaf wire in
# front of it.
#
# The timing is flat, because neither the partition's view nor the partition
# alone sees its clock input net from the top. On route-20 eco-3 the view gave
# tuba_interp's clock pin 4.5 fF, where the net behind it holds 11.3 fF, and
# flat timing put the registers of u_interp0 to u_interp2 42 to 46 ps after
# the ECO stage's figure at SS.
source flow/lib/platform.tcl
set corner     $::env(CORNER)
set partitions $::env(PARTITIONS)
set root       $::env(PARTITION_ROOT)

foreach lib [concat [corner_libs [dict get {slow SS fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
foreach level [lsort -unique [dict values $partitions]] {
    read_verilog $root/$level/final.v
}
read_verilog $::env(TOP_NETLIST)
link_design tuba_sfg

set ::clock_tree_built 1
read_sdc constraints/tuba_sfg.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
dict for {inst level} $partitions {
    read_spef -path $inst $root/$level/final.spef
}

set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set slew    [dict get {slow slew_max_rise fast slew_min_rise} $corner]

proc driver_of {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            return [$other instance]
        }
    }
    return ""
}

proc is_pad {cell} {
    return [expr {$cell ne "" && [string match clk_pad_* [get_full_name $cell]]}]
}

proc partition_means {} {
    global partitions arrival
    set values [dict create]
    foreach pin [all_registers -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
        if {![regexp {^([^/]+)/} [get_full_name $pin] -> inst] || ![dict exists $partitions $inst]} continue
        dict lappend values $inst [get_property $pin $arrival]
    }
    return $values
}

# Slew out of a pad into the next one: the median over the tree
set pad_slews {}
foreach cell [get_cells clk_pad_*] {
    if {[is_pad [driver_of [get_pins [get_full_name $cell]/A]]]} {
        lappend pad_slews [get_property [get_pins [get_full_name $cell]/A] $slew]
    }
}
if {[llength $pad_slews] == 0} {
    error "insertion: no pad driven by another pad"
}
set pad_slew [lindex [lsort -real $pad_slews] [expr {[llength $pad_slews] / 2}]]

# Each partition's pad at the pin, given the pin pad cell, and the slew of
# the leaf wire at the head of its pads
set pin_cell [lindex [get_lib_cells */$::env(PIN_PAD)] 0]
set pads [dict create]
dict for {inst level} $partitions {
    set pad [driver_of [get_pins $inst/core_clk]]
    if {![is_pad $pad]} {
        error "insertion: no pad drives $inst/core_clk"
    }
    set head $pad
    while {[is_pad [driver_of [get_pins [get_full_name $head]/A]]]} {
        set head [driver_of [get_pins [get_full_name $head]/A]]
    }
    replace_cell $pad $pin_cell
    dict set pads $inst [list $pad [get_property [get_pins [get_full_name $head]/A] $slew]]
}

# Delay behind each pin pad with either slew at its input
set delays [dict create]
foreach kind {chained wire} {
    dict for {inst entry} $pads {
        lassign $entry pad wire_slew
        set input [get_pins [get_full_name $pad]/A]
        set value [expr {$kind eq "chained" ? $pad_slew : $wire_slew}]
        sta::set_annotated_slew [lindex [sta::Pin_vertices $input] 0] [sta::cmd_scene] all rise_fall \
            [sta::time_ui_sta $value]
    }
    dict for {inst values} [partition_means] {
        set input [get_pins [get_full_name [lindex [dict get $pads $inst] 0]]/A]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict lappend delays $inst [expr {$mean - [get_property $input $arrival]}] [llength $values]
    }
}

dict for {inst figures} $delays {
    lassign $figures chained count wire
    puts [format "insertion %s %s %s %.1f %.1f %d" $inst $corner [get_full_name [lindex [dict get $pads $inst] 0]] \
        $chained $wire $count]
}
