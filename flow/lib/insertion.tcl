# ==============================================================================
# insertion.tcl : a partition's mean register clock insertion at SS and FF
# ==============================================================================
# Run by sta from the checkout: PARTITION names the level, PARTITION_BUILD its
# build folder, whose routed netlist and parasitics are read, and CORNER is
# slow or fast. Prints one line, "insertion LEVEL CORNER MEAN REGISTERS", in
# ps from the clock port to the mean clock arrival of the partition's
# registers (clock gates and SRAMs left out): the late arrival at SS and the
# early one at FF, as the strip's tree balance counts arrivals. One corner is
# loaded in each session.
source flow/lib/platform.tcl
set partition $::env(PARTITION)
set build     $::env(PARTITION_BUILD)

set corner    $::env(CORNER)
foreach lib [concat [corner_libs [dict get {slow SS fast FF} $corner]] $macro_libs] {
    read_liberty $lib
}
read_verilog $build/final.v
link_design $partition
# The SDC is read without its drivers, so the clock arrives at the port at
# zero with no slew; at the top a leaf buffer drives it with some 20 to 30 ps
# of slew.
set ::clock_tree_built 1
set ::timing_model 1
read_sdc constraints/$partition.func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set property [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    set sum [expr {$sum + [get_property $pin $property]}]
    incr count
}
if {$count == 0} {
    error "insertion: no registers in $partition"
}
puts [format "insertion %s %s %.1f %d" $partition $corner [expr {$sum / $count}] $count]
