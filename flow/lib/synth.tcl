# ==============================================================================
# synth.tcl : Yosys synthesis at the slow corner
# ==============================================================================
yosys -import

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/lib/platform.tcl
source $flow_dir/$level/setup.tcl

set slow_libs [concat [corner_libs SS] $macro_libs]
set dont_use  {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
foreach lib $slow_libs {
    read_liberty -lib $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design]
foreach module $blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# The front end copies each partition's local parameters onto its instance,
# which the netlist readers downstream reject.
foreach module $blackboxes {
    foreach line [split [tee -q -s result.string dump t:$module] \n] {
        if {[regexp {^\s*parameter \\(\S+)} $line -> name]} {
            setparam -unset $name t:$module
        }
    }
}

# Flat synthesis merges equal registers across copies, so that one station
# would feed every interpolator. Modules named in keep_modules are flattened
# only after mapping.
foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 $module
}

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# Register arrays are mapped one word at a time before synthesis. Its memory
# pass joins their constant-index ports into wide words (a 32-tap delay line
# became two words of 320 bits), which names each flop by its place in the
# wide word rather than by its RTL word and bit.
procs
memory -nowiden

# The stock full-adder map gives ripple chains, so adders stay as generic gates
# for ABC, and carry chains use a Kogge-Stone prefix. Products are Booth coded
# and sums of many terms become adder trees: the shift-add multipliers missed
# the period by over 200 ps in the generator before any wire.
synth -flatten -top $design -booth -arith_tree -run :fine
synth -top $design -run fine: -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
dfflibmap -liberty [lindex [corner_libs SS] [lsearch -glob [corner_libs SS] *SEQ_LVT*]] {*}$dont_use
opt

setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $buffer_cell"
puts $handle "set_load 3.9"
close $handle

# ABC recovers area on every path up to its delay target, and its model has no
# wire, derate, setup or uncertainty. At the full period it turned adders into
# ripple chains that missed by 130 ps once placed, so it gets the period less
# 189 ps.
set liberty_args {}
foreach lib [corner_libs SS] {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $constraints -D [expr {$clock_period - 189}]

setattr -mod -unset keep_hierarchy *
flatten
splitnets

# A wrapper's output wire that drives one bit of a bus port keeps the net's
# name, because a cell drives it directly, and insbuf would then put a buffer
# in front of the port. Wires that the level names in hidden_wires lose their
# names, so that the port names the net.
if {[info exists hidden_wires]} {
    foreach pattern $hidden_wires {
        yosys rename -hide w:$pattern
    }
}
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# ------------------------------------------------------------------------------
# Check and write
# ------------------------------------------------------------------------------
tee -o $build_dir/synth_check.txt check
tee -o $build_dir/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
