=========================================
Interpolator: the lanes' rows open at M5
=========================================

The strip's global route over the interpolators overflowed on M6 while the
partition's abstract carried its M5 obstruction (strip feedthrough record,
section 2), and groute-25 reached no overflow only with a scratch abstract
that the flow does not write. This record finds the cause in a small case,
changes the partition so that its abstract leaves M5 open over the lanes'
rows, and follows the change through the interpolator's flow (groute-14,
route-14) and the strip.

1 The cause
===========

The case is the one of the strip feedthrough record: 150 two-pin nets from
x 1 um to x 258 um across one copy of the interpolator's abstract, in a
17 um band with M6 blocked outside it, routed by global_route on M2 to M7
with two congestion rounds. Only the abstract's obstruction changed from
case to case. The figures are the router's resource table (GRT-0053) and
its total overflow.

.. table:: Global-route resources over one interpolator

   ====  ==========================================  =========  =========  =========  ========
   Case  Abstract's obstruction                      M5         M6         M7         Overflow
   ====  ==========================================  =========  =========  =========  ========
   full  as written: M1 to M4 whole, M5 whole but    257,328    178,608    1,193,977  15,701
         the pin strip's hole
   e1    M5 only, as in full                         261,454    178,608    1,193,977  0
   e2    M1 to M4 whole, no M5                       842,154    240,620    1,193,977  0
   e3    M4 whole, M5 as in full, M6 outside the     257,328    178,608    558,421    0
         band
   e4    M5 whole, no hole                           253,688    177,276    1,193,977  0
   e5    M1 to M4 whole, M5 but the lanes' rows      430,264    240,620    1,193,977  0
         (86.07 to 131.56 um) over the whole width
   s5    as e5, with 24 nm M5 stripes every 5 um     415,807    238,400    1,193,977  510
         across the lanes' rows
   s2    the same, every 2 um                        394,235    235,440    1,193,977  1,190
   s1    the same, every 1 um                        358,448    229,964    1,193,977  2,448
   ====  ==========================================  =========  =========  =========  ========

The router takes a block's obstruction on one layer off the capacity of the
layer above it, over the obstruction's area: M5 cost M6 62,012 resources
(about 5 of the 9 tracks of each cell over the band), and M6 in e3 cost M7
more than half. Routing blockages of the same shapes in the top do not (the
strip feedthrough record, groute-24). e1 and e3 have no overflow only
because M2 to M4 (e1) or M2 and M3 (e3) stayed open over the copy. The
effect stays where the obstruction is (e5), and even narrow shapes under the
lanes leave overflow (s5 to s1), so an abstract that shows the partition's
real M5 wiring in the band would not serve either: route-13 has 4,315 um of
its own M5 in the lanes' rows (read from its routed DEF).

2 The change
============

The partition's floorplan now keeps its own M5 out of the lanes' rows over
its whole width. Between each two M5 straps outside the pin strip a wide
routing blockage spans the rows from the strip's bottom to its top (86.07
to 131.56 um), 92 blockages in all; the pin strip keeps its track-by-track
blockages. The abstract cuts its M5 obstruction around the blockages' extent,
which is now the whole width over those rows, so the obstruction stops at
86.07 um and starts again at 131.56 um. Only the partition's M5 supply
straps, which are pins in the abstract, and the feedthrough pins are left
there. The abstract of groute-14's tree database gives the case above the
resources of e5: M6 240,620, no overflow.

The floorplan check now also fails when an M5 track outside the strip is
open over the lanes' rows. Its planted case removes one of the wide
blockages and is caught ("106 M5 tracks outside the pin strip are open over
the lanes' rows, first at 0.588 um"), next to its three earlier faults.

The partition's vertical wiring crosses those rows on M3 only. That held
its clock: with the clock nets held to M4 and M5, as before, the global
router found no vertical layer across the rows, disabled the clock's
non-default rule net by net and had not converged after ten rounds of 15
iterations (17 minutes); the run was stopped. tuba_interp's clock nets may
now use M3 to M5 (clock_bottom_layer in its settings). The other levels
keep M4.

3 The interpolator: groute-15 and route-15
==========================================

groute-14 is the stopped run above. groute-15 is the same netlist and
floorplan with the clock on M3 to M5, built by ``make`` through views and
GDS at 7 threads. Its global-route stage now holds the repair option of the
feedthrough pins record (``-skip_buffer_removal``, groute_skip_buffer_removal
in the partition's settings), and it ran through without GRT-0229. The
floorplan log reads::

   floorplan: M5 blocked from 119.352 to 124.440 um by 660 blockages
   floorplan: M5 blocked over the whole width from 86.074 to 131.558 um by 92 more blockages

.. table:: tuba_interp with the lanes' rows open (flow's own reports)

   =====================================  ===============  ===============
   Figure                                 route-13         route-15
   =====================================  ===============  ===============
   Global route resources M5 (derated)    490,148          215,431
   Global route usage M3 / M5             22.1% / 10.1%    23.4% / 18.0%
   Overflow                               0                0
   Global route WNS / hold (ps)           -0.7 / +9.4      -1.5 / +0.3
   Router markers after route             1                0
   Router markers after ECO               3                0
   Detailed route stage (s, 7 threads)    not recorded     2,680
   Final WNS / TNS (ps)                   +6.2 / 0         +3.7 / 0
   Final hold (ps)                        +9.0             +9.0
   Cells                                  95,369           95,446
   Through paths at SS (ps)               34.1 to 35.6     34.1 to 35.5
   Worst through hold at FF (ps)          n/a              +9.0
   =====================================  ===============  ===============

route-13's figures are from the feedthrough pins record, made outside the
flow; route-15's are from the flow's own logs and reports, and its through
paths from a session of the flow's setup on the final database and SPEF
(delay taken as 89 ps less each path's setup slack). The router's four
markers after pass 3 took the stubborn-tile passes about 8 minutes more
than route-11's 25.5-minute stage; none was left. The abstract written from
the final database is the same file as the one from the tree database,
with the M5 obstruction cut at 86.074 and 131.558 um over the whole width.

4 The strip: groute-26 and groute-27
====================================

groute-26 is a trial of the strip at 2 threads on the abstract and views of
the first tree database of this partition (groute-14's, the same LEF as
route-15's), in a build of its own with tuba_gen's route-9 eco-3 views.
With the cut abstract the global router offered M6 1,680,796 resources and
left no M6 overflow (groute-25, on the scratch abstract: 1,755,136, none).
It did leave 980 overflows on four nets from repair buffers, each for the
whole height of the generator in one column of cells (x 58.7, 60.4, 130.5
and 131.7 um), with a capacity of 0. Repair on the global-route parasitics
then ran for over 30 minutes on one thread, inside the global router's
search for congested nets (a stack sample read
``FastRouteCore::findNetsNearPosition`` under ``RepairDesign``), and the run
was stopped.

The four nets join ingress registers in the row channel south of the
generator to buffers that placement repair put at its north edge (x 98 to
100 um, y 149.85 um), on the way to loads in channel 0. Repair places a
buffer on the straight line across the generator, and the legalizer moved
it to the nearest free row, the northern one. The global router sees no M7
over the generator, for the cause of section 1 (its M6 obstruction), so
such a net must go round by the west edge or channel 0. In groute-26's tree
database 18 nets had pins both south and north of the generator within its
width; route-20's had one (scan_en), none at global route.

The strip's floorplan now cuts the rows north of the generator from x 0 to
150.728 um, 40 um short of its east edge; route-20 had no cell there west of
x 160 um. A placement blockage over the same area was tried first: the
global placer counted it as a fixed cell of 1,995 um2 inside the reply
cells' region as well and diverged in the floorplan's placement
(GPL-0305), so the rows are cut instead, as they are north and south of
each interpolator.

groute-27 is the strip built by ``make`` at 8 threads on this commit's
floorplan, with tuba_gen's views (the same LEF as route-10's, which was
being built) and tuba_interp's early views up to the tree stage; its
global route read the same early Liberty views, since route-15's were
written a minute after it started.

.. table:: The strip at global route

   =========================  ============  ============  ============
   Figure                     groute-25     groute-26     groute-27
   =========================  ============  ============  ============
   Abstract                   scratch, no   as written    as written
                              M5 obstruc-
                              tion
   Threads                    8             2             8
   M6 resources               1,755,136     1,680,796     1,680,796
   Overflow, first route      0             980 (M3,      0
                                            4 nets)
   Placement WNS (ps)         +0.3          +0.7          -115.1
   Tree WNS / hold (ps)       +0.1 / -15.1  -0.9 / -23.8  -60.8 / -19.4
   Global route WNS / TNS     -29.6 /       stopped       -60.8 /
   (ps)                       -379.8                      -1,315.8
   Global route hold (ps)     -13.7         stopped       -18.5
   Half hops and ties off     186 of 1,574  not run       69 of 1,574
   their track (bus plan)
   =========================  ============  ============  ============

groute-27's two worst paths are new. One runs from u_ingress.beat_data[63]
in the channel south of the generator through logic in channel 0 to
u_reply.count[2] in the reply cells' region beside the west pins, about
300 um of wire in one cycle (-60.8 ps). The other is the gain rotator's
product (u_gain.u_rotator.radian_y[14] to product_y_high[16], -60.4 ps),
24 cells deep inside 16 um of channel 0, which placement left at -115.1 ps
where the 2-thread trial met it; its cells are SLVT already. Neither was
diagnosed further before routing.

scripts/hop_slew.tcl on groute-27, on a fresh global route with the flow's
settings, reads no half-hop far end over the slew limit, through paths of at
most 22.9 ps, half hops from a channel repeater of at most 65.3 ps
(bus_hop_0_east_155) and from a feedthrough of at most 41.1 ps, against
94 ps. The bus plan check counts every station, repeater and tie as
planned, and fails on 69 half hops whose M6 guide leaves the lane's row over
a copy (186 on groute-25). Of the 20 that it names, 8 are scan_out lanes
on the band's two top tracks (139.664 and 139.856 um), one is the status
lane ist and 11 are tw lanes; the other 49 are not named in its report.

5 Net names like port bits
==========================

groute-25's written netlist joined u_interp0's ft_west_out[3] to [8]
straight to the scan_out[4] to [9] ports (strip feedthrough record). The
strip's floorplan puts a channel repeater between each of those feedthrough
outputs and its port and moved the port to the repeater's new net, so the
old net kept the port's name without the port. The netlist writer prints
such a name unescaped, which in Verilog names the port bit itself::

   BUFx12f_ASAP7_75t_L bus_repeater_0_west_3 (.A(scan_out[4]),
   assign scan_out[4] = \scan_out[4]5334 ;

The floorplan now renames a net that a port leaves (bus_feed_CHANNEL_LANE),
and the final stage stops before writing its netlist if any net carries a
port's name without joining that port. The same test, run alone on
groute-25's global-route database, finds the six nets
(``{scan_out[4]} ... {scan_out[9]}``), and on route-20 eco-4's final
database none. On groute-27 the bus plan check reads them as
bus_feed_0_west_3 to bus_feed_0_west_8.

6 The strip routed: route-27
============================

route-27 is groute-27 detail-routed by the flow at 8 threads: no router
marker, in 2,785 s (route-20's route stage took 80 minutes). On its routed
database, scripts/hop_slew.tcl with the extraction that sign-off uses reads::

   hop_slew 5_route: 170 pins over the slew limit at SS, 0 of them half hop
   far ends (worst 0.0 ps) of 1939; parasitics extracted
       through paths: 651, worst 19.8 ps (u_interp1 west 8), 0 over 89 ps
       half hops driven by a repeater, with it: worst 83.0 ps
       (bus_hop_1_east_78 to u_interp1/ft_east_in[78]), 0 far ends over 94 ps
       half hops driven by a feedthrough, with it: worst 57.1 ps, 0 far ends
       over 94 ps

route-20 had 272 half-hop far ends over the limit by the same script before
its ECO stage, and route-21 144. The 170 pins are the scan inputs' runs from
the west pins to channel 0 (up to 934 ps before the ECO stage) and top
logic, which the ECO stage's slew repair takes next.

The flow's ECO stage then stopped in its insertion step::

   Error: insertion.tcl, 99 insertion: no pad drives u_interp0/core_clk

The tree's balance had given every interpolator branch no pad, because with
route-15's views the interpolators were the latest branches, and the ECO
stage's balance times each partition behind the pad at its clock pin and
makes that pad its pin pad cell. The strip's clock file now puts a pad in
front of every partition's clock pin before the balance and keeps it there.
route-28 is the strip built again from the tree stage with that fix; its
tree and global route read -60.8/-23.4 ps and -61.8/-14.0 ps (WNS and hold).
It routed with no router marker, and its ECO stage passed the insertion
step, which timed every partition behind its own pad::

   eco insertion: u_gen     behind clk_pad_1 240.7 ps late SS, 142.4 ps early FF (251.0 and 147.6 on the leaf wire) over 7171 registers
   eco insertion: u_interp0 behind clk_pad_2 231.3 ps late SS, 132.8 ps early FF (245.2 and 139.8 on the leaf wire) over 2554 registers

(u_interp1 to u_interp3 within 0.1 ps of u_interp0). Its threshold swaps
left setup at -64.3 ps. The stage's balance, apply and final steps were
still running when these records were written, so route-28 has no final
figure here.

route-27 eco is route-27 through the ECO stage with the balance left out
(eco_balance 0 in a copy of the strip's ECO settings, outside the flow), to
read the routed strip at sign-off. It swapped 70 cells' thresholds, added
67 cells, laid 126 nets again and left no router marker and no open net.
The final stage reads setup -69.1 ps (TNS -641.0 ps) and hold -11.6 ps.

7 route-27 eco at sign-off
==========================

The figures below are from the whole sign-off run on route-27 eco (8 cores,
57 minutes, with tuba_gen's and tuba_interp's runs above as its partitions'
runs), the project's scripts on the same databases, and
scripts/hop_slew.tcl. The run ends::

   SIGNOFF FAIL tuba_sfg (not signed off): 23 passed; failed: equiv, rtl,
   slack, record; open: electrical, levels

drc passed on the 429 of 2,142 windows that it draws, and lvs, ir (1.54%
VDD, 1.50% VSS against 2%, estimates on the SRAMs' stated power), routing,
gatesim, bench and mutants passed. slack failed on hold at SS and TT as well
as at FF, which are listed now, record on the moved figures (listed, since
the run is outside the flow and was not recorded), and levels is open on
tuba_interp's OPEN run. Short excerpts of its worst paths, flat timing, bus
plan, congestion and utilization are in runs/excerpts/route-27-eco.

.. table:: route-27 eco against route-20 eco-3

   ===============================  ===================  ===================
   Figure                           route-20 eco-3       route-27 eco
   ===============================  ===================  ===================
   Setup at SS (ps)                 +3.0 (old views),    -69.1
                                    -11.3 (rebuilt)
   Hold at FF (ps)                  +1.9 (old views),    -22.5 (func),
                                    -19.0 (rebuilt)      -24.3 (shift)
   Hold at SS / TT (ps)             met (old views)      -19.5 / -20.2
   Slew pins over 320 ps, SS        283                  59
   of them half-hop far ends        272 (hop_slew,       0
                                    before the ECO)
   Worst slew at SS (ps)            533                  514 (output4625/A)
   Router markers                   0                    0
   Bus plan                         2 station nets       768 half hops off
                                    over their limit     their track
   Flat timing setup / hold, SS     -46.4 / -20.9 (FF)   -69.1 / -45.9
   Port registers from the mean     67.2                 101.5 (SS), 75.5
   (ps)                                                  (TT), 59.2 (FF)
   SLVT share                       6.5%                 10.6%
   ===============================  ===================  ===================

Of the 59 slew pins at SS, 51 are the scan enables of the cells of stations
1 (43) and 3 (8), at 320 to 332 ps behind their channel's scan_en tree
buffer, and 8 are top logic. The scan shift simulation traced and flushed
all 12 chains of the strip and both of each partition, the four-state
reset check passed, the partition port check passed (152 ports), and the
feedthrough simulation passed its 12 runs on the RTL.

Flat timing's broadcast check reads -59.2 ps at SS to station 3
(u_broadcast.tw_data[58] to g_lane[3].u_station.tw_data[58]). The data
take 812 ps from the launch register's clock pin through six half hops, two
channel repeaters and three copies (each half hop with its channel repeater
68 ps, each copy with the next half hop about 90 ps), which the budget of
section 7.1 of the specification allows. The clock does not: the broadcast
register is clocked at 866.6 ps and station 3's registers at 746.1 ps, 120
ps early, in a tree balanced on the interpolators' early views and not
balanced again, since this ECO stage left the balance out.

The functional comparisons (equiv and rtl) failed on 639 station registers
and 6 macro inputs: stations 1 to 3 take scan_en through lane 211 of the
copy west of them, which the comparison reads as a free macro output, and
each heads the scan chains of the copy east of it. The strip's sign-off
configuration now holds those stations' scan enables and the spliced scan
inputs at 0 under [[inserted]], with its reason; a hold on the lane's output
pin itself was refused ("matches no input port, INSTANCE/PIN or CELL/PIN").
A run of those two checks alone on route-27 eco with that configuration
passes both (equiv 6 of 6 items, rtl 7 of 7).
