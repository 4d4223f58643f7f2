=============================================
Strip through the ECO stage with its balance
=============================================

route-28 is the first strip run with the feedthrough to pass the whole of
the flow's ECO stage, clock balance included (band capacity record, section
6). Its whole sign-off run and the project's scripts on its final database
show which misses remain. Those misses are the reasons for the changes
below. route-29 is the strip built again from the floorplan with them, on
the same partition views (tuba_gen route-10 eco, tuba_interp route-15 eco),
at 8 threads.

1 route-28
==========

The tree stage read -60.8 ps of setup, global route -61.8 ps with no
overflow, and the detailed route ended with no marker in 2,767 s. The ECO
stage's plan step swapped 127 cells. Its apply step (2,675 s) gave every
partition clock pin a BUFx12f pad, balanced the tree on the route stage's
extraction, and added 139 cells:

::

   eco balance: mean 793.2 ps late SS, 483.9 ps early FF over 21154 registers
   eco: 4 hold buffers in front of endpoints, hold 3.0 ps
   eco: 139 cells added, 6 resized or moved, 301 nets laid again (0 for router markers)
   eco after: 0 router markers
   final      wns   -64.1 ps  tns    -226.7 ps  hold   -4.2 ps  cells 92979

The whole sign-off run (signoff run signoff/tuba_sfg.toml -j 8) ends
SIGNOFF FAIL with 25 checks passing: slack fails, and electrical, levels and
record are open. Clocks, equivalence, drc, lvs, ir and the mutants pass.

.. table:: route-28 at sign-off, against route-27 eco

   ==============================  ======================  =======================
   Figure                          route-27 eco            route-28
                                   (no balance)
   ==============================  ======================  =======================
   Setup at SS (ps)                -69.1                   -64.1 (u_gain.u_rotator)
   Hold at SS / TT / FF (ps)       -19.5 / -20.2 / -22.5   met / met / -4.2
   Slew pins over 320 ps at SS     59                      20
   Clocks                          pass                    pass
   Flat timing, port registers     101.5 / 75.5 / 59.2     64.0 / 57.9 / 53.5
   from the mean, SS / TT / FF
   Broadcast to station 3 at SS    -59.2                   +111.2
   ==============================  ======================  =======================

The hold miss at FF runs from u_gather.g_buffer[0].even_value[31] to
u_broadcast.tw_data[31] (45 endpoints), which the stage's own timing had at
+3.0 ps after its repair. Flat timing reads the same -4.2 ps. The port
registers' spread in flat timing is now mostly the interpolator's own:
u_interp2's port registers span 740.2 to 814.9 ps at SS against the strip's
mean of 750.9 ps. The generator's reset top part reads 177.4 ps against its
200 ps budget.

2 Setup at placement
====================

The rotator's worst path at route-28's placement (-115.1 ps) held eight
buffers named place*, each on a net of 2 to 6 fF. Timing-driven global
placement repairs the design at each of its timing iterations and keeps the
buffers; route-28's second iteration inserted 196 of them at an overflow of
0.19, when the cells had not yet spread. The placed database held 3,180.

Two trials on route-28's placed database, each with placement's own repair
(repair_design, then repair_timing -setup -repair_tns 100):

.. table:: Trials on route-28's placed database

   =============================================  =========  =======
   Trial                                          WNS (ps)   Cells
   =============================================  =========  =======
   as placed                                      -115.1     27,440
   3,180 place* buffers taken out, then repair    +0.3       24,918
   setup repair with 30 passes instead of 4       +0.1       27,481
   =============================================  =========  =======

The placement stage of a level may now take the global placer's buffers out
before its repair (place_drop_global_buffers), and the strip does.

3 ECO stage
===========

The 20 slew pins of route-28 lie on buffers that the ECO stage's own slew
repair added: BUFx2 cells at both ends of the scan outputs' runs across the
generator (wire6705 at x 219.6 um driving output4620 at x 3.6 um, 474.9 ps at
SS) and of the west streams' runs from the channel under the generator to
the top logic region. The resizer warned that it had no estimated
parasitics (EST-0027), so it timed every net that it made on pin loads
alone. The same repair on route-28's final database, with placement
estimates set ahead of the extraction, found the 12 nets, put BUFx16f
buffers in the channel under the generator and along its east edge, and
left no slew over the limit by its estimate. The strip's ECO settings now
ask for the estimate (eco_estimate_new_nets). The other levels are
unchanged.

The same stage had hold at +3.0 ps after its repair and the routed result
at -4.2 ps, so the strip's ECO hold margin is 10 ps (eco_hold_margin). The
rotator's flops are LVT, while the path's logic is already SLVT, and the
SLVT scan flop's clock-to-QN is about 18% shorter at SS. The scan flops are
barred from repair, so the strip's ECO may now swap their thresholds
(eco_swap_registers).

4 Flat timing's planted budget case
====================================

On route-15's netlist the planted slow net behind tw_valid's pin buffer
(tests/cases/bad_budget.sh) no longer tripped the budget check, because a
hold cell now stands between the pin and that buffer, and the plant scaled
the hold cell's 2-pin net. The plant now follows buffers and hold cells from
the pin to the last one before the register. On route-28 with route-15's
parasitics:

::

   u_interp0 tw_valid: partition part 2475.7 ps over 311.1 at tw_valid
   bad_budget: the budget check fails on the slow port net in every instance

5 route-29
==========

route-29 was built from the floorplan with these changes, on the same views
and thread count as route-28. Its place, tree, global-route and route stages
ran in the flow. The first ECO run stopped in its slew repair with EST-0104
(inconsistent parasitics state), because the estimate had been made before
the balance and the sweep changed the netlist. The estimate now comes right
before the repair, followed by the latest extraction. A make run in the
folder then restarted the strip from synthesis, so the ECO stage and the
stages after it ran on route-29's routed database as the flow.mk recipes
in order, from a script (not committed). The machine was shared with two
other builds, and the route stage took 4,294 s.

.. table:: route-28 and route-29 by stage (flow figures)

   ==============  =====================================  =====================================
   Stage           route-28                               route-29
   ==============  =====================================  =====================================
   placement       -115.1 / -796.5 ps, 27,440 cells       -48.6 / -96.3 ps, 24,994 cells
   tree            -60.8 ps, hold -23.4 ps, 29,230 cells  -10.3 ps, hold -14.2 ps, 26,774 cells
   global route    -61.8 / -499.8 ps, hold -14.0 ps,      -17.6 / -58.6 ps, hold -10.7 ps,
                   no overflow                            no overflow
   route           -64.3 ps, hold -26.4 ps, 0 markers     -15.2 ps, hold -22.4 ps, 0 markers
   ECO plan        127 swaps, -64.3 ps                    34 swaps, +3.6 ps
   ECO apply       45 slew and 5 hold buffers             50 slew and 86 hold buffers,
                                                          104 swaps after them
   final           -64.1 / -226.7 ps, hold -4.2 ps        -10.5 / -21.0 ps, hold +6.1 ps
   ==============  =====================================  =====================================

The placement stage took out 3,168 buffers of the global placer. Its repair
then met every path but the rotator's last two endpoints (-48.6 ps). The
rotator stayed the worst path at the tree (-10.3 ps) and at global route
(-17.6 ps), and the route stage's worst was the reply queue
(u_reply.read_pointer[2] to u_reply.rpl_data[10], -15.2 ps). The ECO plan
swapped four scan flops to SLVT, u_reply.read_pointer[2] and two of the
rotator's launch flops among them, and met setup by its own timing
(+3.6 ps). The hold buffers cost setup on the
west streams, which the swaps after them did not recover: the final stage
reads -10.5 ps from scn_data[38] to u_ingress.beat_data[38], and one slew pin
at SS (output4614/A, 334.7 ps, a scan output's buffer at the west pins).

6 route-29 at sign-off
======================

The whole sign-off run on route-29 (signoff run signoff/tuba_sfg.toml -j 8,
in the folder of route-29, 51 minutes) ends SIGNOFF OPEN with 26 checks
passing and none failing:

::

   SIGNOFF OPEN tuba_sfg (not signed off): 26 passed; open: electrical, levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

It meets slack in both modes at every corner. The
flow's final stage had read -10.5 ps on the west streams. Its port budgets
count from a reference register chosen when the SDC is read, before the
parasitics, which the interpolator clock record found in tuba_interp, and
sign-off reads the same paths with its own reference.

.. table:: route-29 at sign-off and in flat timing (ps)

   ===========================  ================  ================  ================
   Figure                       SS                TT                FF
   ===========================  ================  ================  ================
   Setup, sign-off              +1.0              +120.3            +184.2
   Hold, sign-off               +22.0             +13.1             +4.5
   Slew pins over 320 ps        1 (334.7)         1 (329.4)         1 (326.9)
   Setup, flat timing           +3.3              +124.3            +178.0
   Hold, flat timing            +3.5              +4.7              +6.1
   Port registers from the      53.9              49.4              46.4
   mean, flat timing
   ===========================  ================  ================  ================

The one slew pin is output4614/A, scan_out[4]'s buffer at the west pins.
Its driver is wire7585, a BUFx16f that the ECO stage's slew repair placed at
x 218.6 um, 214 um east and 36 um north of the pin, so the run across the
generator still has no repeater in the channel under it. Static IR drop reads 1.44% on VDD and 1.41% on VSS, and the port
registers stand within 21.2 ps of their mean at SS. drc (on 429 of 2,142
windows), lvs, routing and the mutants pass. levels is open on tuba_interp
(route-15 eco, SIGNOFF OPEN), and record on the figures that differ from
route-20 eco-3's (cell area, wire length and exceptions), because route-29
was not recorded. In flat timing the broadcast path to station 3 meets setup
by 93.4 ps at SS, and the generator's reset top part reads 199.4 ps against
its 200 ps budget. The port registers that stand furthest from the strip's
mean are the interpolators' own: u_interp1's run from 759.8 to 834.5 ps at
SS, around a mean of 780.6 ps. route-15 eco's own port skew is 46.6 ps, and
route-16's tree, on the route stage's extraction, reads 25.4 ps (interpolator
clock record).

The project's scripts on route-29 (make bus-plan, vt-share,
partition-ports, four-state, scan-shift, flat-timing and feedthrough in the
same folder):

.. table:: Scripts on route-29

   ===============  =======  ===================================================
   Script           Result   Figure
   ===============  =======  ===================================================
   bus-plan         FAIL     768 of 1,574 half hops and ties off their track
                             over a copy, every hop within its limit
   vt-share         PASS     SLVT 9.8% of the strip's cells
   partition-ports  PASS     152 ports
   four-state       PASS     416 cycles
   scan-shift       PASS     every chain of the three levels
   flat-timing      FAIL     port registers only (table above); both planted
                             cases caught
   feedthrough      PASS     12 runs on the RTL (not on the netlists), every
                             output equal to its input, broadcast latency 3
                             cycles, skew 0
   ===============  =======  ===================================================

7 Stage times
=============

The logs' session wall times at 8 threads are listed below in minutes. The
machine also ran other builds and sign-off runs (load about 20 on 15
cores), so these are upper bounds. route-29's placement, tree and views
figures were lost with the logs of a later, stopped run in the same folder.

.. table:: Stage wall times (minutes)

   =====================  ========  ========
   Stage                  route-28  route-29
   =====================  ========  ========
   floorplan              0.7       n/a
   global                 1.5       n/a
   place                  0.9       n/a
   tree                   17.2      n/a
   global route           3.6       4.2
   route                  46.1      71.6
   ECO plan and insertion 2.8       2.2
   ECO apply              44.6      36.0
   final and stream       1.1       0.8
   views                  n/a       3.0
   sign-off run           76.1 drc  51.2
   =====================  ========  ========

8 Not checked
=============

route-29 was built on tuba_interp route-15 eco's views. The strip has not
been built on route-16's, whose clock insertion will differ. make handoff
and the view check were not run on route-29. The strip's views were written
with the writer of the feedthrough view arcs record. The top's M5 closure
over the copies, which should keep the lanes on their tracks, was not run.
