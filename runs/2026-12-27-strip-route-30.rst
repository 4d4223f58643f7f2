======================================
Strip route-30 on tuba_interp route-18
======================================

route-30 is the strip built from its floorplan on tuba_interp route-18 and
tuba_gen route-11, at 8 threads, with the flow of commit 751fa7a: the ECO
stage's slew repair bounds its wires to 150 um and sizes drivers for their
far loads' slew (eco_max_wire_length, eco_load_slew_sizing), and there is
no M5 closure over the copies. route-30 eco-2 is its ECO stage run again
on route-30's routed database with the flow of commit 3a1a16f, which lets
the swaps give the hold repair's delay cells a faster threshold. Both were
signed off by whole runs, and the project's scripts ran on route-30 eco-2.
Neither is the strip of the interpolator that is signed off (route-21),
whose abstract differs (section 4). Section 5 runs tuba_gen's last stages
again on this flow.

1 Flow
======

.. table:: Stage wall times of route-30 (minutes, 8 threads)

   ======================  ========================================
   Stage                   route-30
   ======================  ========================================
   floorplan               0.7
   global                  1.2
   place                   0.9
   tree                    13.8
   global route            4.5
   route                   44.3
   ECO insertion and plan  2.3
   ECO apply               41.6
   second ECO round        0.0 (the level asks for one)
   final and stream        1.3
   flow and hand-off       121 (make handoff, with its checks)
   ======================  ========================================

The detailed route ended clean after its seventh pass (6,954, 1,257, 894,
24, 3, 3 and 0 markers), and the ECO stage laid 589 nets again with no
marker before or after. route-29's route took 80.2 minutes and its ECO
apply step 67.4; tuba_interp's routers ran beside route-30's for part of its
route.

2 Sign-off on route-30
======================

The whole run ended SIGNOFF FAIL with 24 checks passing (74 minutes, drc
last at 4,445 s on 429 of 2,142 windows):

.. table:: route-30 whole sign-off run

   ==========  ======  ============================================================
   Check       Result  Figure
   ==========  ======  ============================================================
   slack       FAIL    setup -12.3 ps at SS, scn_data[15] to u_ingress.beat_data[15],
                       10 of 8,443 endpoints, 70.8 ps in all; hold +23.3, +16.2 and
                       +8.9 ps at SS, TT and FF
   electrical  FAIL    no pin over the slew limit (route-29: output4614/A at 334.7 ps),
                       so the slew row of signoff/pending has nothing under it; the
                       port_buffers tool item, 152 ports, as before
   lvs         FAIL    one short, west_crossing[33] to west_lane[13]
   levels      FAIL    tuba_interp's run (route-18) says FAIL
   record      OPEN    cell area 3,338.8 um2, wire length 359,993 um, 6 exceptions,
                       against route-20 eco-3's recorded figures
   clocks      PASS    port registers within 20.7 ps, clock slew 51.4 ps
   ir          PASS    1.43%
   drc         PASS    on the windows drawn
   ==========  ======  ============================================================

The slew repair's bound holds: output4614/A, scan_out[4]'s buffer at the
west pins, is no longer behind a 250 um wire.

Setup. The ten failing endpoints are west inputs, each behind two HB4xp67
delay cells in RVT (117 and 122 ps at SS on scn_data[15]). The delay cells
are among the cells that no repair may add, so the ECO stage's threshold
swaps passed them over, and its own timing read -17.1 ps when its swaps
ran out. route-30 eco-2 lets the swaps take them to a faster threshold.

LVS short. west_lane[13] joins only u_interp1's unused ft_west_out[4]
output. Inside tuba_interp route-18 the router reaches that pin from M4
with a V4 84 nm past the pin's end, and runs M5 from the pin to the via
(119.520 to 119.544 um, 130.584 to 130.691 um in the partition). The
abstract's M5 obstruction is open over the whole band, so the strip's
router saw no metal there, and it dropped west_crossing[33] to the next
pin up, ft_west_out[6], with a V5 whose M5 enclosure reaches down to
139.295 um in the strip, over that M5. The router reported no marker,
because the metal is not in the abstract.

3 route-30 eco-2
================

The ECO stage, run again on route-30's 5_route.odb, swapped 77 cells in
its plan step (wns 5.6 ps) and 120 in its apply step, and laid 589 nets
again with no marker. The final stage read setup -15.2 ps (tns -20.9 ps)
and hold +9.3 ps.

.. table:: route-30 eco-2 whole sign-off run and scripts

   ================  ======  ========================================================
   Check             Result  Figure
   ================  ======  ========================================================
   whole run         FAIL    24 checks pass; lvs, slack, electrical and levels fail,
                             record is open; hold +23.3, +16.4 and +9.3 ps at SS, TT
                             and FF, port registers within 21.2 ps, ir 1.43%, drc
                             clean on the windows drawn, no router marker
   lvs               FAIL    the same short as route-30's
   slack             FAIL    setup -8.3 ps at SS, scn_data[59] to
                             u_ingress.beat_data[59], 1 endpoint, behind one HB4xp67
                             in RVT that the stage's timing left above its 5 ps margin
   electrical        FAIL    no slew pin; the port_buffers tool item, 152 ports
   bus plan          FAIL    787 of 1,574 half hops and ties off their track; longest
                             detour bus_hop_1_west_8, 139 um for 123 um (within its
                             limit)
   flat timing       FAIL    setup +0.7 ps, hold +13.6 ps at SS, setup +136.1 ps and
                             hold +9.3 ps at FF, port registers within 37.6 and 37.8
                             ps of the mean (bar 44.45 ps); the one problem is 10
                             unannotated drivers, see below
   flat timing,      PASS    SS as above; TT setup +84.9 ps, hold +11.1 ps, port
   read again                registers within 38.0 ps; FF as above
   vt share          PASS    SLVT 10.4% at the strip (3.2% and 16.0% in the partitions)
   partition ports   PASS    152 ports driven by a partition pin
   ================  ======  ========================================================

The ECO stage's own timing read 5.6 ps where the final stage read -15.2 ps
and sign-off -8.3 ps, so the strip's swaps now aim 20 ps past zero, as
tuba_interp's do. That setting has not been run on the strip.

Flat timing's ten unannotated drivers are two BUFx2 in each partition
(u_gen/_77482_ and _77483_, and _30546_ and _30547_ in each interpolator)
whose outputs join no net: synthesis's buffers behind the tied scan_out
bits, which the scan stitching left driving nothing. Such a driver has no
net to annotate. Flat timing now names them apart and does not count them
as missing parasitics; read again so, route-30 eco-2 passes flat timing at
SS, TT and FF. A planted case with the first net taken out of tuba_interp's
extraction fails it with 4 drivers unannotated, one in each copy (make
flat-timing-unannotated-bad, run on route-30 eco-2's netlists).

4 Not checked
=============

The strip has not been built on tuba_interp route-21, whose LEF differs
from route-18's: its obstruction starts at 0.236 um, and it keeps 93
pieces of the partition's own M5 and V4 enclosures in the band as
obstructions, among them the one of section 2. The strip's ECO margin of 20
ps and the strip bench on route-30's netlists were not run. 
5 tuba_gen on this flow
=======================

The changes to the ECO stage's swaps (eco_setup_margin,
eco_swap_hold_cells) and to the view writer change the inputs of tuba_gen's
ECO, final and view stages. They were run again on route-11's routed
database at 6 threads (28.7 minutes from the ECO stage to the views). The
final database, GDS, netlist, SPEF, LEF and the three Liberty views have
the same sha256 sums as route-11's, so route-11's whole sign-off run
(SIGNOFF PASS, 29 checks) holds for them.
