================================
First routed pass at every level
================================

1 Scan enable, pins and hold in the partitions
==============================================

The first whole sign-off run of tuba_gen (route-4) failed electrical on
scan_en, which reached 7,178 scan enables through one input buffer (236 ns
of slew). The constraints hold scan_en at 0 in the functional mode, and
repair leaves a net under case analysis alone. The global-route stage now
frees scan_en for its repairs. Built on global-route parasitics, the
buffer tree had not finished after 15 minutes in either partition, so the
tree and a hold repair are made on placement parasitics before global
routing, and again after it where the level repairs at global route:

::

    [INFO RSZ-0038] Inserted 677 buffers in 1 nets.
    [INFO RSZ-0046] Found 128 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 121 hold buffers.

Three east-edge pins of tuba_gen lay on its M6 straps, because the pins are
placed before the grid. The same stage moves a pin that a strap covers or
crowds along its edge to the nearest free track, one track pitch clear. Two
shorts went, but the wide strap still wants more than one pitch from
gsmp_phase[7], which is the one marker left.

Hold repair leaves a few endpoints with RSZ-0064. A delay cell is put in
front of each endpoint with negative slack, but the scan input path
scan_in[1] to line_imaginary[1][264]/SI read +0.7 ps at global route and
-8.5 ps extracted, so it was not mended. The mending should use the hold
margin.

A repair stage on the routed database was tried first on tuba_gen: extracted
parasitics, the same repairs, legalization with unchanged cells locked, the
broken wires destroyed, then incremental global routing and the detailed
router. The router took every net again, with 605,168 markers at 60% of its
first pass, and the run was stopped. The repairs were moved to the
global-route stage instead.

The detailed router now stops at 16 passes. In an earlier run
tuba_interp reached 38 markers by the sixteenth pass and wandered between 43
and 58 for the next 23, an hour and a half at four threads.

.. table:: Partitions, routed (extracted parasitics; SRAM paths are estimates)

   ===========  =========  ========  =========  ========  ===========  ========
   Level        Run        WNS (ps)  Hold (ps)  Overflow  DRC markers  scan_en
   ===========  =========  ========  =========  ========  ===========  ========
   tuba_gen     route-4    +6.7      -9.2       0         3            none
   tuba_gen     route-5    +8.9      -9.2       0         1            677 buf
   tuba_interp  route-6    -238.9    +0.7       549       31           226 buf
   ===========  =========  ========  =========  ========  ===========  ========

tuba_interp keeps no setup repair at global route, because it did not
finish a pass in 20 minutes in an earlier run. Its -238.9 ps path
runs from a read-select register of bank 9 through the fixed channel
buffers to the read registers of bank 4, and ends on an OA21x2 that drives
33 fF with 281 ps of slew. That repair is the next work for the partition.

2 The top's bus hops
====================

At global route (groute-5) the longest broadcast hops took 674 to 699 ps
each. A probe of the routes showed why: a 254 um hop was 456 to 497 um long,
266 um of it on M2 and 174 um on M3, round the interpolators through the
rows below them:

::

    [INFO GRT-0237] Net bus_hop_494 global route wire length: 497.04um
            Layer M2   : 266.76um
            Layer M3   : 174.42um
            Layer M6   :  29.07um

Over an interpolator, M6 is the only level layer, and the via stacks that
join the top's M8 straps to the interpolators' M5 pins close it under each
strap (30% of its height). The repeaters sat with the stations in 21 um of
rows above the bank row, so the hops' M6 tracks over the next interpolator
were full: 123 of the 150 horizontal overflows over the interpolators lay
at y = 100 to 120 um on edges of capacity 3. The floorplan now keeps rows
under a strap empty, puts the stations in the east 70% of each channel row,
and deals the repeaters over the channel's whole height in its west part.

.. table:: Top global route (groute-8 with the tree, the others before it)

   ===========================================  ========  ========  ====================  ==========
   Floorplan                                    Overflow  WNS (ps)  bus_hop_494 route     Run
   ===========================================  ========  ========  ====================  ==========
   stations and repeaters packed                1,172     -1,201.6  497 um, 29 um on M6   groute-5
   strap rows empty, stations in the east 70%   542       -1,235.2  not probed            groute-6
   repeaters spread over the channel height     108       -1,478.8  271 um, 255 um on M6  groute-8
   repeaters spread over the station rows       4         -655.2    not probed            trial
   ===========================================  ========  ========  ====================  ==========

The router's time fell from 35 to 8 minutes with the overflow, but the
hop delay did not follow. A probe of groute-8 read the chain of the worst
path, whose hops take 723 and 1,037 ps:

::

    bus_hop_261  427 um: 257 um on M2, 124 um on M3, none on M6
    bus_hop_262  771 um: 182 um on M4, 238 um on M7, 66 um on M6
    bus_hop_263  589 um: 189 um on M6, 128 um on M7, 131 um on M5

The router still takes many hops round the interpolators, through the rows
above and below them, where M2 and M4 are open, rather than straight over
them on M6, and the upright runs to the station registers above the bank
row add more. The next run should take capacity out of those rows
(a region adjustment) and keep each chain's repeaters at one height. The
trial that kept the repeaters among the station rows halved the WNS, but
its lane 3 tap came 780 ps after the broadcast register at FF (hold
-398.9 ps), so its trunk is routed round as well, and it was not taken.

The top's electrical repair on global-route parasitics had not ended its
first pass after 18 minutes, so the top, like tuba_interp, keeps the
repair made before global routing.

3 The top's clock taps
======================

With the registers assigned to taps by place, the gain converter
straddled the region's tap and the first channel's, and its inner paths
missed hold by 126 ps at FF (cts-5). The stations now go to the taps of
their channels by name, and every other register to the region's tap. The
port registers along the channel under the generator then came 140 ps late
on the region's tree (u_ingress.beat_data at 1,035 ps against a goal of
894 ps), so the clock port's buffer is now a tap of its own for the
registers west of the generator's east edge.

.. table:: Top tree stage (SS setup, FF hold, placement parasitics)

   ===============================  ===========  ========  =========  ============  ========
   Taps                             Views        WNS (ps)  Hold (ps)  Hold buffers  Run
   ===============================  ===========  ========  =========  ============  ========
   by place                         trees        -80.6     -126.2     n/a           cts-5
   stations by name                 trees        -58.6     -79.6      1,030         cts-6
   stations by name, west port tap  trees        -38.2     -13.0      702           trial
   stations by name, west port tap  routed       -31.9     -2.4       636           cts-8
   ===============================  ===========  ========  =========  ============  ========

The views of the routed partitions give an insertion delay of 136 ps for
tuba_interp, against 262 ps from its tree-stage views. In cts-8 the goal was
taken as 712.4 ps, yet tap 3's registers came at 812.2 ps and its
interpolator's at 831 ps, with no pads on either. The goal should be taken
again once the pads are in; that is not done yet.

The pads are set at SS. At FF the taps' registers arrive 381 to 540 ps from
west to east in cts-8, because the trunk's wire does not scale with the
corner and the pads do. Hold repair takes up what is left between
neighbouring taps.

4 The routed top
================

The top was routed on the routed partitions' views (route-8). The detailed
router left 67 markers after 16 passes: 25 metal spacing, 22 end-of-line
keep-out, 8 shorts, 7 end-of-line spacing and 5 cut spacing. Extracted,
setup misses by 1,054.6 ps at SS on the broadcast hops (740 and 752 ps on
the worst path's last two), and hold by 157.3 ps at FF, where lane 3's
registers are clocked at 831 ps against the broadcast register's 378 ps.
Both follow from the routes round the interpolators in section 2, which
the trunk's wires take as well.

::

    final      wns -1054.6 ps  tns  -96642.6 ps  hold -157.3 ps  cells 119263

5 Whole sign-off runs
=====================

Each run's figures are in runs/signoff.csv.

.. table:: Whole sign-off runs

   ===========  =======  ======  ==================================================
   Level        Verdict  Passed  Open
   ===========  =======  ======  ==================================================
   tuba_gen     OPEN     25      rtl, routing, slack
   tuba_interp  OPEN     23      gatesim, routing, lvs, slack, electrical
   tuba_sfg     FAIL     9       gatesim, crossings, macros, grid, routing, ir, drc,
                                 lvs, slack, clocks, electrical, levels
   ===========  =======  ======  ==================================================

The first runs of tuba_gen and tuba_interp in this pass failed only where a
pending row had nothing left to cover (tuba_gen's lvs, clocks and
electrical, and 16 rows of tuba_interp). The rows were removed and both
levels were run again. The top's run failed in the same way on 10 rows, which
are removed, but it was not run again in this pass.

Beyond the timing of section 4, the top's run found three faults of its
power grid. The generator's VDD is not joined to the top's grid, because
its M6 straps run parallel to the top's M8 straps and no VDD strap of one
overlaps one of the other (VSS does). The via stacks from the
interpolators' M5 pins to the M8 straps give 59,577 V6 spacing markers
and 1,029 M6 width markers, so they need a cut pitch and landing shapes
of their own. VSS drops 5.89% in u_interp3 against 2%. The west-edge
pins, placed one track apart on M4 to M7, give most of the 63 routing
markers and 8 shorts.


tuba_interp's gatesim runs with registers started at one or at random
values stop at cycle 0 on the single-port assertion in the RTL wrapper of the generator's
crossfade store, which the bench holds as RTL while it tests the
interpolator's netlists. The assertion has no reset guard, so the
register values before the first edge trip it. The generator's own run,
with its own netlists, passes.

The runs used FLOW_THREADS of 6 for tuba_gen, 7 for tuba_interp and 8 for
tuba_sfg, and repeat exactly only at those counts.

6 The project's own scripts
===========================

All of them were run on the final databases and netlists of this pass.

.. table:: Own scripts on the routed levels

   ==================  =======  =====================================================
   Script              Verdict  Figures
   ==================  =======  =====================================================
   scan_shift.sh       PASS     2 chains of 1,188 flops in tuba_interp, 2 of 3,585 and
                                3,586 in tuba_gen, 12 at the strip with 20,441 flops
   vt_share.tcl        PASS     SLVT 2.2% tuba_interp, 12.9% tuba_gen, 6.4% tuba_sfg
   flat_timing.tcl     FAIL     setup -1,049.7 ps at SS (views: -1,054.6 ps), hold
                                -159.4 ps at FF, port registers up to 277.1 ps from
                                the mean arrival against 44.5 ps
   bus_plan.tcl        FAIL     buses on M2 for 244 to 488 um beside interpolators 0
                                and 1; underrun status counted as other
   ==================  =======  =====================================================

The scan netlist script now leaves out fill and decap cells, which have no
model; on the routed databases it first stopped with "no model for
DECAPx10_ASAP7_75t_L". Flat timing shows the partitions' register means
at SS from 707.9 ps in u_interp0 to 1,033.5 ps in u_interp3, where the tree
stage aimed every register at 712.4 ps. The routed trunk is slower than its
estimate, as the hops are, and the script's 12 unannotated drivers are
noted in its log.
