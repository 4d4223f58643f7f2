=======================================
Repair on the routed database, top band
=======================================

1 Routing groute-11 of tuba_interp
==================================

groute-11 (setup repair at global route on) was detail-routed as route-11 on
7 threads in 24 minutes (13.5 GB, 16.1 GB at peak). The router left 2
markers, both on one net:

::

    Short           channel_fanout_net_142 and bank_macro[8].u_sram.u_macro  M4 (179.173, 71.760)
    Metal Spacing   channel_fanout_net_142 and VSS                           M4 (179.160, 71.760)

The net reaches bank 8's wd_in[112] (a 24 nm pin on the macro's east edge)
by an M5 wire along the edge, and the enclosure of its V4 via lies 11 nm
inside the macro, on the macro's own M4 next to VSS. The same pin gave the
bank-8 marker of route-10.

Signed off after the threshold swaps alone, route-11 read setup +9.4 ps,
hold -7.0 ps at FF on 17 tile-data inputs (tw_data[119] first) and slew
over 320 ps on 6 read-control pins (next_segment[2] of bank pair 10,
345.2 ps).

2 Repair on the routed database
===============================

The ECO stage now repairs slew and hold on the routed database after the
threshold swaps, in the session that applies them. It reads the stage's own
extraction of the routed database, removes the fill, starts an incremental
global route, runs repair_design with a 10% slew margin and hold repair to
the hold margin less 3 ps, and swaps thresholds once more on the paths that
the new cells slow. Only new and resized cells are legalized, the others
being locked. The nets of new, resized or moved cells lose their wires, and
so do the nets of the router's markers. While those nets are laid again,
the layer above each SRAM pin of a marked net is closed over the pin. The
router then works only on those nets and keeps every other route.

Three rounds were run on route-11, each a change to the stage. The rows
of the runs table name them route-11 eco-1 to eco-3.

.. table:: ECO rounds on route-11 of tuba_interp

   =====  ================================  =====  ======  ==============  ==================  ==================
   Round  Change                            Cells  Nets    Markers         Flow (setup, hold)  Sign-off
                                                   laid    before, after
   =====  ================================  =====  ======  ==============  ==================  ==================
   1      repair, hold with delay cells     38     77      2, 2            -9.7, +2.7 ps       setup -0.8 ps, 1
                                                                                               endpoint; hold
                                                                                               -5.7 ps, 16
                                                                                               endpoints; slew
                                                                                               passes
   2      pin covers, swaps after repair    38     77      2, 0            not run             not run
   3      hold with buffers, not delay      70     141     2, 0            +8.4, +11.6 ps      **all pass**
          cells
   =====  ================================  =====  ======  ==============  ==================  ==================

In round 1 the hold misses stayed on the tile-data inputs because the
delay cells that hold repair had put there scale 2.7 times from FF to SS.
On tw_data[105] two HB4xp67 took 220 ps at SS for 80 ps at FF, and left
setup at -0.8 ps while hold needed more. Round 3 leaves the delay cells out
of the ECO's hold repair, which then reached its margin of 12 ps with 49
buffers and kept setup. The apply session of round 3 took 22 minutes on 7
threads, beside other runs.

Sign-off of route-11 after round 3 (signoff on 2026-12-24, before its rows
were taken out of signoff/pending): setup +8.4 ps at SS, hold +3.1 ps at
FF, no router marker, LVS, DRC, electrical and every other check pass. The
figures rest on the SRAMs' typical-only views and are estimates where a
path touches a macro.

3 Top on the band floorplan
===========================

The top was rebuilt on the bus band, the mesh to M9 and the one-dimensional
H-tree, with tuba_gen's route-9 views and tuba_interp's route-10 views, and
in groute-16 with route-11's. groute-16 gave the same figures as groute-14
to the tenth of a picosecond. The H-tree's buffers stand at 1.35 um, in
rows that the band floorplan had cut under the interpolators. The first
eight rows are now kept along the whole strip as the tree strip and left
open on every layer.

.. table:: Top runs at global route

   ==========  ===============================  =========  ==========  ========  ========
   Run         Change                           Setup      TNS (ps)    Hold      Overflow
   ==========  ===============================  =========  ==========  ========  ========
   groute-11   band floorplan, buffer chain     -864.5     -260,616    -456.2    1,938
   groute-12   tree strip, H-tree               -143.8     -13,013     -1.5      840
   groute-13   coefficient pins above their     -145.5     -12,844     -3.5      0
               partition pins
   groute-14   repair on global-route           -104.6     -2,670      +6.3      0
               parasitics
   groute-15   reply queue fenced into the      stopped    stopped     stopped   stopped
               generator's south channel
   groute-16   groute-14 on route-11's views    -104.6     -2,670      +6.3      0
   ==========  ===============================  =========  ==========  ========  ========

In groute-12, 609 of the 840 overflows lay north of the interpolators, on
the coefficient outputs and their port buffers. The rows there are cut and
closed on M2 to M4, and M6 is closed over the interpolators outside the
band, so a pin that was not straight above its partition pin had no way
across. Each coefficient pin now stands on its partition pin's M5 track,
and its net is kept from buffering.

With repair on global-route parasitics, which had been off at the top, the
pass ended in about 10 minutes and the failing endpoints fell from 437 to
48. Of those, 39 run from rpl_ready to the reply queue:

::

    445.0  1329.9 v input external delay (reference u_reply.read_pointer[2], clock at 884.9)
    134.3  1497.5 ^ _23496_/Y (NOR2x2_ASAP7_75t_SL)     wire from the west pins, 34 fF
           1733.4   data arrival time
           1628.8   data required time (capture clock at 789.2 ps, early)
          -104.6   slack (VIOLATED)

The port delay counts from the reference register's late clock arrival and
the capture from its early one, so on-chip variation over about 850 ps of
clock insertion takes some 85 ps of the 417 ps inside the strip. In
groute-15 the reply queue's registers were fenced beside the west pins.
Global routing then met congestion in the channel, dropped the tree's wire
rule from the reply queue's gated clocks one net at a time and had not
ended after 20 minutes. It was stopped, and the fence was taken out.

4 tuba_gen through the new stage
================================

tuba_gen's route-9 was taken through the new ECO stage (route-9 eco-3 in
the runs table). The threshold swaps were the same 38 as before. Hold
repair added 35 buffers, 70 nets were laid again, and the router left no
marker before or after. The flow read setup +5.8 ps and hold +8.7 ps,
against +5.8 ps and +3.1 ps from the swaps alone.

5 First detailed route on the band floorplan
=============================================

groute-16 was detail-routed as route-16 on 8 threads in about 100 minutes,
beside other runs. The markers fell from 8,804 after the first pass to 69
after the last. The ECO stage's extraction of the routed database read:

::

    5_route    wns   -38.2 ps  tns    -155.8 ps  hold  -22.3 ps
    rpl_ready    to u_reply.count[3]          -38.2 ps  setup, SS
    scn_data[25] to u_ingress.beat_data[25]   -31.1 ps  setup, SS
    u_gain.u_rotator.stage_angle[4][4] to g_lane[0].u_station.tw_slot[0]   -14.6 ps  hold, FF

Setup at the west edge came out 66 ps better than at global route, and the
hops meet it. Hold misses are at station 0, next to the broadcast register.
Of the 69 markers (22 shorts, 25 end-of-line keep-outs, 14 spacing), most
lie in channel 0 around station 0 (x 200 to 240 um, y 100 to 120 um, M2 to
M5), and 8 at the west pins, where M4 pins meet the VSS rail at the die's
edge. The bus plan check on the routed wires fails on one net only,
bus_hop_607, at 309 um for a span of 256 um. Every bus wire over the
interpolators is on M6 in the band.

The ECO stage (threshold swaps, hold and slew repair, incremental route),
final stage and sign-off of route-16 had not run when this was written.

6 Open
======

- tuba_sfg: setup -38.2 ps on the west-edge input paths and hold -22.3 ps
  at station 0 (route-16, flow extraction before the ECO stage), 69 router
  markers, and the sign-off run on the band floorplan.
