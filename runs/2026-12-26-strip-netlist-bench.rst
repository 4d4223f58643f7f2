==================================
Strip bench on the final netlists
==================================

The strip testbench with the feedthrough monitors (``make feedthrough``)
had run on the RTL only. ``make feedthrough-netlist`` makes the same twelve
runs with the final netlist of every level in place of its RTL, in its own
work folder (build/sim/feedthrough_netlist), and fails when a netlist is
missing. These runs used route-29's final netlist of the strip, after the
flow's ECO stage, with the partitions' final netlists that route-29 was
built on (tuba_interp route-15 eco in all four copies, tuba_gen route-10
eco). Each partition is its own routed netlist, placed by name from the
top's netlist. The runs have no delays, so they show function and cycle
latency, not timing.

1 Gate-level build
==================

The bench built from the netlists with the models of the RTL runs and no
change. The final netlists hold no fill, decap or tap cell, so nothing had
to be removed. The cell models are the kit's RVT Verilog with LVT and SLVT
copies, the plain flops of ORFS and the scan flops of tests/sim, and the
kit's clock gate. The SRAM macros are the plain-write models of tb/models,
and the bench places each macro by its escaped netlist path
(``\bank_macro[0].u_sram.u_macro``) as it does in RTL.

.. table:: Build and run cost

   =====================  ==================  ===========  ============
   Bench                  Build               Twelve runs  Peak memory
   =====================  ==================  ===========  ============
   RTL                    147 s               113 s        5.8 GB (build),
                                                           13 MB (run)
   route-29 netlists      288 s               767 s        5.8 GB (build),
                                                           23 MB (run)
   =====================  ==================  ===========  ============

The netlist target took 17.6 minutes in all, with two compile jobs on a
machine at a load of about 9, so the twelve runs stay its default.
Its longest run (grants) took 132 s against the script's 600 s limit per
run.

2 Figures
=========

Every run passed with no faulty sample. The bench's figure lines were the
same in every run that printed them, and the per-instance lines read 3 in
all four instances:

::

    feedthrough: test=workload PASS (78 s, 21 MB peak)
        cycles judged 43001 43001 43001 43001 of 43001, lane samples 39044908, tied samples 10406242, lanes toggled 220 217 214 0, faulty samples 0
        FIGURE tile_write_latency_interp0_cycles 3
        ...
        FIGURE tile_write_latency_cycles 3
        FIGURE tile_write_skew_cycles 0
        FIGURE drift_lane_latency_interp0_cycles 3
        ...
        FIGURE drift_lane_latency_cycles 3
        FIGURE drift_lane_skew_cycles 0
        FIGURE broadcast_latency_cycles 3
        FIGURE broadcast_skew_cycles 0

The runs are listed below with their wall times. Latency and skew are in
cycles, and n/a marks a figure that the run does not print.

.. table:: Runs on route-29's final netlists

   =====================================  ========  ===========  ===========  ===========
   Run                                    Time (s)  Tile write   Drift        Broadcast
   =====================================  ========  ===========  ===========  ===========
   +test=workload                         78        3, 0         3, 0         3, 0
   +test=drift                            98        3, 0         n/a          3, 0
   +test=pattern                          38        3, 0         n/a          3, 0
   +test=errors                           18        3, 0         n/a          3, 0
   +test=backpressure                     19        3, 0         n/a          3, 0
   +test=reset_traffic +seed=1            27        3, 0         n/a          3, 0
   +test=reset_traffic +seed=2            25        3, 0         n/a          3, 0
   +test=underrun                         43        n/a          n/a          n/a
   +test=restart +seed=1, random reset    78        3, 0         n/a          3, 0
   +test=restart +seed=2                  123       3, 0         n/a          3, 0
   +test=stop                             88        3, 0         n/a          3, 0
   +test=grants                           132       3, 0         n/a          3, 0
   =====================================  ========  ===========  ===========  ===========

The RTL runs on the same branch print the same figures in the same runs.
The underrun run times no tile write and no drift step, in RTL as well.

The lanes toggled read 220, 217, 214 and 0 in eleven runs, against 201 to
213 in RTL. In the netlist the scan chains drive scan_out, so more lanes
move, and the count is set mostly by the random start state before reset.
The run with a random reset of its own (``+verilator+rand+reset+2``) reads
218, 215 and 212.

3 Planted fault
===============

``make feedthrough-netlist-bad`` (tests/cases/feedthrough_netlist_bad.sh)
copies tuba_interp's final netlist with the outputs of the repeaters of
ft_east_out[13] and [14] swapped and ft_east_out[142] tied low, and makes
the workload run with the final netlists of the other two levels. It passes
only when the run fails on those three lanes of u_interp0 and on no other
lane. It took 331 s:

::

    ERROR edge 0: feedthrough: u_interp0 ft_east_out[142] is 0, ft_east_in[142] is 1
    ERROR edge 4957: feedthrough: u_interp0 ft_east_out[13] is 1, ft_east_in[13] is 0
    ERROR edge 4957: feedthrough: u_interp0 ft_east_out[14] is 0, ft_east_in[14] is 1
    ERROR edge 4957: feedthrough: u_interp1 ft_east_out[13] is 0, ft_east_in[13] is 1
    ...
    BENCH FAIL: 45161 errors
    feedthrough_netlist_bad: PASS, the gate-level run failed on the two swapped lanes and the tied lane

With tuba_gen's netlist link removed, the target stopped before the build:

::

    FEEDTHROUGH FAIL: missing build/tuba_gen/final.v

4 Not run
=========

No run had cell or wire delays (no SDF), and FEEDTHROUGH_BUFFER_DELAY_PS
was not used. Each run used the bench's seed 1 only. scan_en is held low in
every run, so the scan lanes carry functional data only, and the shift is
left to the scan shift simulation. The netlists of the band build folder,
and the strip's later runs, were not simulated. ``make signoff`` still runs
the RTL target among its scripts.
