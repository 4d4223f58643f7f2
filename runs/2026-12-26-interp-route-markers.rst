==============================================
Interpolator: route-16's five lasting markers
==============================================

route-16 of tuba_interp reached 6 markers in its 8th pass and kept 5 of them
through the 16th. Its detailed route took 73.5 minutes at 7 threads
(route-15 took 44.7 and ended clean after 9 passes). Both builds of
route-16 list the same five markers. This record finds their causes on
copies of route-16's databases (route, tree and floorplan, and a DEF of the
route) and gives the two fixes. No detailed route was run with them.

1 Markers
=========

The route report lists these markers:

.. table:: route-16 markers after 16 passes

   ===  =============  =====  ===============================================================  =========================
   No.  Type           Layer  Objects                                                          Box (um)
   ===  =============  =====  ===============================================================  =========================
   1    Metal Spacing  M3     u_element_table.entry[22].entry_clk, VDD                         22.014 to 22.047, 109.08
   2    Metal Spacing  M3     u_element_table.entry[22].entry_clk, VDD                         22.014 to 22.047, 109.62
   3    Short          M4     clknet_0_u_element_table.entry[16].entry_clk, VDD                22.040 to 22.144, 108.00
   4    Short          M4     bank_macro[10].u_sram.u_macro, bank_macro[10].u_sram.address[2]  219.781 to 219.806, 79.26
   5    Short          M4     bank_macro[8].u_sram.u_macro, channel_fanout_net_132             179.173 to 179.184, 71.20
   ===  =============  =====  ===============================================================  =========================

2 Causes
========

2.1 Clock gate nets across a strap pair (markers 1 to 3)
--------------------------------------------------------

The M5 straps form VSS and VDD pairs (21.84 to 21.96 and 22.032 to
22.152 um, then every 5.4 um), and every rail under them carries a
via stack to M5 with M3 and M4 pads. The pads of one pair leave 102 nm of
M3 between them (21.945 to 22.047 um). The 24 element clock gates, their
root buffers and the 48 buffers below them stand in one cluster from x 12.7
to 35 um and y 104 to 110.2 um, inside the lanes' rows, where M5 is blocked
and the clock has been routed on M3 and M4 since route-15 (route-11,
routed in 25.5 minutes, had its clock on M4 and M5). The tree builder gives
the gate output nets and the root buffer output nets (48 nets, 0.8 to 23.7
um long) a rule of double spacing: 36 nm on M3 and 48 nm on M4.

- Markers 1 and 2: clkbuf_0_u_element_table.entry[22].entry_clk stands at
  x 22.032 um, with its input under the VDD strap. The net leaves it on M3
  at x 22.005 um, the one track between the pair's pads, and runs up to
  110.028 um past the VDD rails at 109.08 and 109.62 um. The wire's edge is
  33 nm from the VDD pads, which meets the default 18 nm but not the rule's
  36 nm, and no M3 track between the pads meets 36 nm on both sides.
- Marker 3: clknet_0_u_element_table.entry[16].entry_clk crosses the pair
  on M4 at y 108.012 um, over the VDD rail's pad. Between 103.5 and 110.5
  um, 19 wires with the rule and 17 without cross this pair on M4. Counted
  from the pads' spacing alone, 42 M4 wires of the default rule can cross a
  pair in 12 rows, and 19 with the double spacing.

2.2 Vias onto bank pins (markers 4 and 5)
-----------------------------------------

Each bank pin is a 24 nm square on M4 at the bank's edge, inside the bank's
own M4 obstruction. The router's pin access found 3,204 planar access
points on the banks and no via access point. Both nets came down on M5 over
the bank's edge instead and landed on the pin with a V4, whose M4 enclosure
is 46 nm wide. At bank 10
the V4 stands at x 219.804 um on a pin from 219.806 to 219.830 um, and at
bank 8 at 179.196 um on a pin from 179.184 to 179.208 um, so the enclosure
reaches 25 and 11 nm into the obstruction. A V4 on such a pin always does,
whatever the track. Of route-16's 44,894 V4 cuts, these two are the only
ones on a bank pin. route-12 left the same class at bank 10 (address[1]),
and the ECO stage already closes M5 over the pins of a marked net while it
lays it again.

3 Fixes
=======

- Tree stage (tuba_interp clock file): the nets below each clock gate get
  the default rule back once the tree is built. The main tree keeps its 8
  nets with the rule.
- Floorplan (tuba_interp floorplan file): V4 is blocked over each signal and
  clock pin of the banks (3,204 blockages, each the size of its pin). The
  pins keep their planar access. M5 is not blocked there, because the
  abstract cuts its M5 obstruction around every M5 blockage of the level.

4 Checks
========

These checks were run at 2 threads:

.. table:: Checks of the fixes

   ========================================  ==========================================================
   Run                                       Result
   ========================================  ==========================================================
   tree stage on route-16's 3_place.odb      same log, cells, places and nets as route-16's tree stage,
                                             "clock: 48 nets below clock gates keep the default wire
                                             rule", 8 nets keep a rule
   floorplan stage                           same pins, places and blockages as route-16's floorplan,
                                             with 3,204 V4 blockages added
   make check-tuba_interp                    all passed; global placement -22.5 ps, as route-16
   abstract LEF of the new floorplan         the same file as from route-16's floorplan
   route-16's V4 cuts on the new blockages   2 of 44,894 (the two shorts)
   small case, one bank and one buffer       V4 blockages where the router had put its two V4s moved
                                             both 240 nm east
   ========================================  ==========================================================

The route-16 geometry shows that the clock nets' routes are legal without
the rule (33 nm against 18 nm on M3). It does not show that the router
resolves the cluster without markers, and in the small case the router
kept its planar access through an M4 blockage rather than land on the pin,
so the bank markers were not reproduced there.

5 The ECO stage
===============

route-16's ECO stage (run twice on the same database, with the same log)
lays 90 nets again, 4 of them for the markers, and then routes the
whole partition. Its detailed route counted the markers below, and its
report after pass 16 is the same in both builds.

.. table:: ECO stage detailed route of route-16

   ====================  =======  ==========
   Pass                  Markers  Wall (min)
   ====================  =======  ==========
   0 to 3                47       18.0
   4 to 6 (guides)       21       7.5
   7 (stubborn tiles)    6        16.0
   8 to 9                4        10.3
   10 to 11              2        7.5
   12 to 16              2        15.1
   ====================  =======  ==========

The router writes no list of the 21 markers of passes 5 and 6 (16 shorts
and 5 spacings, 6 on M2 and V2, 7 on M3 and 8 on M4). It cleared all but
two of them by pass 11, so those 19 were not lasting. The two that it kept
to pass 16 are the clock classes of markers 2 and 3: an M3 spacing of 3 nm
between u_element_table.entry[22].entry_clk and the VDD pad at 109.62 um,
now on the pad's east side (22.137 to 22.140 um), and marker 3 at the same
place. The bank markers did not return, because the stage closes M5 over
the pins of the marked nets while it lays them again. Its first marker pass
then laid 35 nets again and started another whole route, whose end was not
awaited.

6 Expected gain
===============

Without the five markers, route-16's route would have ended after its 9th
pass, at about 58 of its 73.5 minutes, and the ECO route after its 11th, at
about 60 of its 74.4 minutes, with no marker pass after it. These are
estimates from the two logs, because the causes also change the routes
before those passes. Neither stage was run with the fixes.

7 route-18
==========

route-18 was built from the floorplan with both fixes, at 7 threads, in
66 minutes from synthesis to views. Up to the route stage it reads as
route-16, with "clock: 48 nets below clock gates keep the default wire
rule" in the tree stage and 3,204 V4 blockages in the floorplan. The
detailed route took 17.7 minutes, against 73.5, and reached 24 markers in
its third pass where route-16 had 90. The clock-gate markers are gone.
Five markers stay from the fifth pass to the sixteenth, all on M4 at two
bank pins that route-16 had routed clean: bank_macro[2].u_sram.address[1]
at (57.35, 79.64) um, and channel_fanout_net_60 at bank 8 at (179.07,
39.52) um, where the wire reaches the pin along M4 and ends in the bank's
obstruction and against its VSS pin. So the V4 blockage moved the bank pin
class to two other pins rather than removing it.

.. table:: Route and ECO stages of route-16 and route-18

   ===============================  ===============  ===============
   Figure                           route-16         route-18
   ===============================  ===============  ===============
   Route stage (min)                73.5             17.7
   Route markers, passes 3 and 16   90, 5            24, 5
   ECO stage apply step (min)       over 142 (a)     36.8
   ECO markers, after each pass     2, 5 (a)         3, 7, 11
   Final stage setup / hold (ps)    n/a              +1.1 / +9.0
   ===============================  ===============  ===============

(a) route-17, the same databases as route-16 through the route stage
(their files are equal), whose ECO stage was stopped in its third marker
pass.

The ECO stage's marker passes lay only the two marked nets again, and each
pass ends with more markers at the same two pins (3, 7 and 11). The whole
sign-off run on route-18 ends SIGNOFF FAIL with 23 checks passing:

.. table:: Sign-off on route-18

   ===========  ======  ============================================================
   Check        Result  Figure
   ===========  ======  ============================================================
   slack        FAIL    setup -0.9 ps at SS (tw_data[104], 3 endpoints), hold +9.0 ps
                        at FF, +11.8 and +13.6 ps at SS and TT
   clocks       PASS    port registers within 26.4, 28.3 and 29.4 ps of the mean at
                        SS, TT and FF, clock slew 51.6 ps at TT (the pending rows
                        of route-15 are left over)
   electrical   PASS    worst slew 306.4 ps at SS (the pending row is left over)
   routing      FAIL    four markers at the two bank pins
   lvs          FAIL    one short, VSS to channel_fanout_net_60
   drc, ir      PASS    ir 0.81%
   record       PASS    within 2% of the recorded figures
   ===========  ======  ============================================================

The clock and slew fixes of the interpolator clock record therefore hold on
a signed-off extraction. What is left is the bank pin class and a setup
miss of 0.9 ps on one input, which the flow's final stage read at +1.1 ps.
Neither was worked on further in this record.

8 The bank edge (route-19 and route-20)
=======================================

route-19 (tuba_interp) blocked V4 along the whole pin edge of each bank,
from the pins' inner side to 100 nm outside the edge, so that the first M5
track outside the edge, 30 nm from it, takes no V4. Its stages up to the
global route equal route-18's (same reports). Its detailed route reached 4
markers in its twelfth pass and kept them to the sixteenth, on the same two
nets:

.. table:: route-19 markers after 16 passes

   ==========  =====  ==========================================  =============================
   Type        Layer  Objects                                     Box (um)
   ==========  =====  ==========================================  =============================
   Cut Short   V4     blockage, channel_fanout_net_522            179.280 to 179.304, 55.06
   Cut Short   V4     blockage, channel_fanout_net_60             179.232 to 179.256, 39.50
   Short       M4     bank 2, bank_macro[2].u_sram.address[1]     57.061 to 57.342, 80.21
   Short       M4     VSS, bank_macro[2].u_sram.address[1]        57.061 to 57.294, 80.21
   ==========  =====  ==========================================  =============================

The router now put its V4 inside the blockage, or came down on M5 over the
bank itself (address[1] at x 57.084 um, 258 nm inside bank 2) and ran M4
through the bank's obstruction. The global route guides of
tuba_interp's 5_groute.odb show why. Both nets' verticals are guided down
the routing cell column from 178.98 to 179.55 um (bank 8's edge at 179.208
um) and from 57.00 to 57.57 um (bank 2's edge at 57.342 um), on M5 and on
M3, with the M4 guide to the pin in the same column. The global router
counts the M5 tracks over the bank in that column, though M5 there has no
way down, because the bank obstructs M1 to M4. Only 342 nm of each column
lies in the channel. The ECO stage's marker passes raised the markers from
4 to 5 and then 10, and the stage was stopped in its third pass.

route-20 blocks M5 over each bank as well (12 blockages, the banks'
outlines). The view writer, which cuts the abstract's M5 obstruction around
the bounding box of the level's M5 blockages, now leaves blockages that lie
over a macro out of it: route-20's abstract states the same opening (0 to
244 um by 86.074 to 131.558 um, around 454 pins) as route-18's. Its LEF
differs from route-18's only in the bloated obstructions' lower edge, at
0.236 um against 0.247 um, which the V4 strip's extent sets. The stages up
to the global route again equal route-18's. The detailed route ended
clean after its fifth pass (6,567, 962, 577, 20 and 0 markers, 15.3
minutes of router time at 7 threads), and the ECO stage had no marker
before or after its one route (16.3 minutes).

.. table:: Route and ECO stages of route-18 to route-20

   ===============================  ==========  ==========  ==========
   Figure                           route-18    route-19    route-20
   ===============================  ==========  ==========  ==========
   Route markers, last pass         5 (16)      4 (16)      0 (5)
   Router time (min)                17.7        18.8        15.3
   ECO stage markers                3, 7, 11    5, 10 (a)   0
   ECO stage apply step (min)       36.8        stopped     16.3
   Final stage setup / hold (ps)    +1.1 / 9.0  n/a         +1.5 / 9.0
   ===============================  ==========  ==========  ==========

(a) stopped in its third marker pass.

The whole sign-off run on route-20 passed routing and lvs with nothing
under their pending rows (routing 6 of 8 and lvs 7 of 8, the misses being
the rows themselves), and ended with setup at SS open by 0.27 ps on
tw_data[104] to u_input.tile_data[104] (2 of 6,784 endpoints, 0.41 ps in
all). The remedy for that path is in section 9.

9 The port path behind two delay cells (route-21)
=================================================

route-18's and route-20's one setup miss is an input port path: tw_data[104]
through two HB4xp67 delay cells in RVT (106 ps each at SS) and the port
buffer to its register, with 48 ps of hold at FF (route-18, sign-off's
netlist and parasitics). The ECO stage's threshold swaps aim a margin past
zero (5 ps), and on route-20, with the interpolator's margin at 10 ps,
they ended at 10.0 ps in the stage's own timing. The final stage read
1.5 ps on its extraction and sign-off -0.27 ps on the same path. The port
budgets count from the register nearest the mean clock arrival, and each
read chose another one: u_lane.point_5[1][9] at 207.9 ps in the ECO
stage's report, u_address.column_1[11] at 215.7 ps in the final stage's,
while sign-off counted route-18 from u_lane.digit_neg_5[0][1] at 217.9 ps.
The stage's own timing of the port paths is therefore up to about 10 ps
kinder than sign-off's. Why the ECO stage's report times its reference 11
ps before the mean that the same extraction gives (219.1 ps at SS, read
again on route-20's 5_route.odb and its extraction) was not found.

With the margin at 20 ps the swaps still ended at 9.9 ps on the path,
because the delay cells are in the list of cells that no repair may add,
and the swaps passed them over. route-21 lets the swaps give the delay
cells a faster threshold in place (eco_swap_hold_cells) and aims 20 ps
past zero. Its ECO stage swapped 468 cells and read 20.1 ps.
