==========================
Closing the two partitions
==========================

1 Synthesis names and the rtl check
===================================

The rtl check of tuba_gen marked 1,101 registers as differing, with 1,110
and 1,048 left without a partner. Yosys's memory pass had joined the
constant-index ports of the register arrays into wide words, so the delay
line of IFFT stage 6 became two words of 320 bits, and memory_map named
each flop by its place in the wide word:

::

    u_ifft.u_stage6.line_real      2 words of 320 bits  ->  32 words of 20 bits
    u_ifft.u_stage4.line_*         2 words of 80 bits   ->  8 words of 20 bits
    u_crossfade.phase_line         1 word of 54 bits    ->  3 words of 18 bits

The check read the RTL without that packing and paired registers whose names
now meant other bits. Synthesis now maps register arrays a word at a time
(procs, then memory -nowiden) ahead of the generic pass. The flop count is
unchanged at 7,171. The rename step (renames -wire) was never at fault: in
Yosys's Tcl mode, rename and proc are renamed because Tcl has its own. With
the change the rtl check passes on both partitions. Of tuba_gen's 22,453
compare points, 650 pipelined multiplier and sum registers rest on 20,000
random cycles, which the check reports as a note.

2 Read control per bank pair
============================

In route-6 the point-select registers of the three slots of a bank held
equal values and were merged, and the stage-2 address registers drove all
twelve macros from the north band. The worst path ran from bank 9's
pending_point through the channel buffers to bank 4 (-238.9 ps). Each bank
pair now registers the read request in its own channel, in a module whose
hierarchy is kept so that the six copies are not merged again, and applies
the window check and the clamp there. The partition's ports are unchanged
cycle for cycle. At placement the worst read-register path went from
+25.0 ps to +277.5 ps, and the nets split by channel from 238 to 146. The
change adds 592 cells (198 request-copy flops).

3 Reset, hold and pins
======================

The SRAM wrappers' single-port assertion now starts once the wrapper has
seen rst_n low, so the gate-level runs from registers at one or at random
values reach the netlists. The generator's pipeline-view valid bits and the
parser's PATTERN refusal flag now have a reset. The four-state run checks
the partitions' control ports as well, and passes.

tuba_gen's scan input path scan_in[1] to line_imaginary[1][264]/SI passed
the hold margin of 6 ps at global route and read -8.6 ps extracted at FF.
The hold mending now acts on the margin, and the partitions' margin is
15 ps. Pins are kept clear of the straps by the layer's spacing for the
widest strap over the pin's length (72 nm on M6), which removed the last
router marker of tuba_gen.

4 Threshold swaps on the routed database
========================================

The last setup misses are fixed by a stage between detailed routing and
the final database. It extracts the routed design, moves the cells of each
failing path one threshold step faster (R to L, L to SL) until the worst
path has 5 ps to spare, and takes back any swap that breaks hold. The
cells of another threshold share their layout, so no wire moves: the swaps
are chosen in one session and applied to the routed database in a second,
because extraction drops the router's patches.

::

    5_route    wns    -7.5 ps  tns     -10.9 ps  hold    5.5 ps  cells 119897
    eco: round 0 swapped 30 cells, wns 4.5 ps
    eco: round 1 swapped 8 cells, wns 5.8 ps
    5_eco      wns     5.8 ps  tns       0.0 ps  hold    3.1 ps  cells 119897

On tuba_interp the swaps took -46.1 ps to -22.2 ps (441 swaps) and then
stopped, because the remaining paths were already SLVT or held by hold.

5 Results
=========

The runs below were made from the flow at commit 07c90e2, with the thread
counts that flow.mk pins (tuba_gen 6, tuba_interp 7, route-11 at 4).

.. table:: Partitions, routed (extracted parasitics; SRAM paths are estimates)

   ===========  ========  ===========  ========  =========  ========  ===========
   Level        Run       Stage        WNS (ps)  Hold (ps)  Overflow  DRC markers
   ===========  ========  ===========  ========  =========  ========  ===========
   tuba_gen     route-5   final        +8.9      -9.2       0         1
   tuba_gen     route-9   global       -18.2     +6.0       0         n/a
   tuba_gen     route-9   final        -7.5      +5.5       0         0
   tuba_gen     route-9   swaps        +5.8      +3.1       0         0
   tuba_interp  route-6   final        -238.9    +0.7       549       31
   tuba_interp  route-10  global       -48.4     +4.6       0         n/a
   tuba_interp  route-10  final        -46.1     +1.3       0         5
   tuba_interp  route-10  swaps        -22.2     +1.6       0         5
   ===========  ========  ===========  ========  =========  ========  ===========

The first whole sign-off run of tuba_gen on route-9 failed only on the
pending rows for rtl, routing and slack, which had nothing left to fail, and
on the record of its figures. With the rows removed, the run at commit
32a7ef4 (with --record) gives SIGNOFF PASS, 28 checks passed. The whole run
of tuba_interp on route-10 is OPEN: setup -14.1 ps at SS on 13 of 6,784
endpoints, hold -3.2 ps at FF on 4 tile-data inputs, 13 pins over the slew
limit at SS and one short to VDD over bank 2. Sign-off reads setup 8 ps
better than the flow's own report of the same database.

6 The top's clock
=================

The top's trunk was a chain of buffers from west to east with pads set at
SS, and its wire delay does not scale with the corner as the pads do, so at
FF the taps arrived 381 to 540 ps from west to east (cts-8). The trunk is
now a one-dimensional H-tree from the middle of the strip, fed from the west
clock pin, in which every tap is reached through the same buffers over
matched lengths. At the tree stage, on the placed top of route-8 with the
partitions' views of that run, the means of the branches lie within the
figures below (scripts/clock_arrivals.tcl, one corner a session).

.. table:: Spread of the branch means at the tree stage

   ==========  ============  ======
   Corner      Buffer chain  H-tree
   ==========  ============  ======
   SS          137.5 ps      17.0 ps
   TT          162.9 ps      12.6 ps
   FF          184.8 ps      9.9 ps
   ==========  ============  ======

The H-tree was not taken through global or detailed routing, and the top
was not built again on route-9 and route-10, so the top's figures in the
README still come from route-8.

7 Not done
==========

tuba_interp's remaining setup misses are in the lane (digit_two_5 to
saved_6 through a BUFx5 that drives 31 loads) and on input ports behind
hold buffers. Its five router markers are signal wires laid on M4 over
banks 2 and 8, over the macros' own M4 pins. The floorplan change that keeps
each bank's address and enable logic above its own channel cut the
global-route overflow of the old netlist from 549 to 9, but it was not run
with the new read control and is not in this flow.

On the old netlist the repair at global route stalled because every
parasitic update with overflow left re-ran the router's overflow rounds,
and because hold repair with scan_en freed checked the port against 925
scan enables, a path that neither mode times. With the new read control,
groute-11 (route-10's tree with the repair on) had no overflow and its
repair ended in minutes at -1.0 ps, so the repair is on again. groute-11
was stopped in detailed routing and is not among the results.

A floorplan for the top with an M6 band over the interpolators, M7 straps
over the generator and legal via stacks reached global route at
-1,139.8 ps and a hold of -500.7 ps, worse than groute-8, and was not
taken.
