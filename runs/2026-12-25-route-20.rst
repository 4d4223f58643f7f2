=======================================================================
Top: reply registers at the west pins, tree wire rule, spaced crossings
=======================================================================

These runs are on branch route-20 (and route-21 for section 5); route-20
is merged, and the flow builds it, since its ECO stage now runs through
(section 4). Every top run here uses the final partition views of tuba_gen
route-9 eco-3 and tuba_interp route-11 eco-3, and 8 threads unless a run
says otherwise.

1 Changes
=========

Each change answers a class that route-17's sign-off left open (top ECO
record):

- Reply registers beside the west pins, as in groute-18: the 40 registers
  that rpl_ready selects into and that drive rpl_data, with the select's
  gates and the cells that feed them (164 cells), in an exclusive region of
  the generator's south channel beside the pins (tuba_sfg_setup).
- Clock tree wire rule: double spacing on M6 and M7 at the layers' own
  width, in place of double width and spacing. The kit's width table gives
  M6 and M7 widths of 32, 160 and 288 nm and up, and its deck marks a
  doubled width (the 30 M6.W.3 and 2 M7.W.3 markers of route-17 eco-1).
- The ECO stage's port buffers at scan_in[11:0] are BUFx12f
  (eco_port_buffer_cell): the BUFx4 at scan_in[8] drove 212.4 fF against its
  184.3 fF limit, and the repair that follows the insertion reads the new
  net with no parasitics.
- Spaced crossings (space_crossings in flow/lib/repair.tcl, called before
  global routing and before the end of its incremental repair): a level may
  name a macro, layers and a spacing, and each signal net whose pins lie
  west and east of such a macro gets a wire rule with that spacing.

Why spacing: on route-17 eco-2 the far ends of 153 of the 639 bus hops
missed the 320 ps slew limit at SS. By sign-off's SPEF those hops carried a
median 48 fF against 28 fF on the others, for the same resistance (median
about 3.25 kOhm, 254 um of M6 and the drops), so the difference is
coupling to the wire on the next track. 111 of the 153 hops have their
repeater in a band row that holds another lane's repeater (102 such rows,
204 hops).

2 groute-19: every crossing net at double spacing (stopped)
===========================================================

With the rule on all 664 nets that cross an interpolator (639 hops, the
scan links scan_in[9:4] and 19 other nets), the global router's first pass
ran its overflow rounds for 35 minutes and had given up the rule on 232 nets
(GRT-0273, 'Disabled NDR to reduce congestion'), against 7 minutes for the
whole global-route stage without it. The run was stopped. The band holds
776 M6 tracks for 214 lanes and the trunk, so two tracks a lane fit on
average, but a band row of 0.27 um holds four tracks, and the 34 rows with
two lanes have none to spare.

3 route-20
==========

route-20 has the changes of section 1 without the crossing rule. The stages
up to the tree were not run again after the rule came out of the level's
settings, which only global routing reads; their stamps were rewritten.

.. table:: route-20 by stage

   ==========================  =========  ==========  ========  ========  =======
   Stage                       Setup      TNS (ps)    Hold      Overflow  Markers
   ==========================  =========  ==========  ========  ========  =======
   3_place                     +1.2       0           0.0       n/a       n/a
   4_cts                       -4.8       -7.5        -12.5     n/a       n/a
   5_groute                    -31.4      -360.2      -15.8     0         n/a
   5_route, ECO's extraction   -21.7      -21.7       -19.2     n/a       2
   after the ECO's 34 swaps    -5.9       -8.4        -19.0     n/a       n/a
   ==========================  =========  ==========  ========  ========  =======

groute-20 matches groute-18 in every figure: the tree's rule changed only
its width, which the global router does not count on M6 and M7 here.
Detailed routing took 78 minutes and left 2 markers, M3 spacing between net
_13162_ and a VDD via pad at (239.38, 115.54) and (239.38, 116.08) um. At
the ECO stage's extraction one endpoint missed setup (route-17: 612 ps of
TNS over many endpoints), and after the swaps the worst path runs from
scn_data[55] to u_ingress.beat_data[55] through two hold buffers
(HB4xp67, 217 ps together) that global-route repair put in for hold at FF;
rpl_ready no longer appears among the worst paths.

Hop slew by scripts/hop_slew.tcl on the detailed route, before any ECO
(SS, functional mode; the script's extraction sets the kit's cut
resistances as sign-off does):

.. table:: Slew at the far ends of the hops

   ==========  ============================  ===================  ==========
   Run         Pins over 320 ps, all nets    of them hop far      Worst hop
                                             ends (of 1,064)      far end
   ==========  ============================  ===================  ==========
   route-17    302                           276                  571.7 ps
   route-20    309                           272                  532.8 ps
   route-21    193                           144                  593.8 ps
   ==========  ============================  ===================  ==========

For route-17 the script agrees with sign-off's eco-1 run (290 pins at SS,
worst hop far end 0.58 ns). route-21 is section 5.

4 The ECO stage on route-20
===========================

First attempts
--------------

The ECO stage's apply session added 153 cells (the 12 port buffers, 32 slew
buffers and 109 hold buffers), took hold at FF from -19.0 ps to +3.1 ps by
the flow's extraction, and laid 292 nets again. Its router went from 2,119
markers after its first pass to 254 after its second, and stopped in its
third with DRT-1231: u_gain.u_exponential.rotation_tag[2][17]/SI has no
access point. Running the router's pin access for every cell first, and
setting the router's end iteration to 2, each stopped at the same pin in
the same pass (copies of the stage, not committed).

Cause
-----

The register and its net (net5844, driven by hold5846, a hold buffer of the
global-route repair three rows above) are the same in the route stage's
database; within 2 um of the pin the ECO stage adds one cell, hold7410, a
BUFx2 1.5 um east in the row above, and places the fillers again. The
router works in windows of 7 global-route cells, which its passes shift by
0, -2 and -5 cells in turn. The pin's M2 part spans x 196.535 to 196.664
um, and its one access point in the database is at x 196.569 um. The route
stage's router had left net5844 ending on that M2 part in two pieces, split
at x 196.650 um, the west edge of a third-pass window (global-route cell
345). In the ECO session the third pass, laying that window again, met a
route on the pin inside the window with no access point inside it, and
stopped. Within the route stage's own session the same split had not
stopped the router. Some 5,000 pins are cut by third-pass window edges, so
the cut alone is not the cause. Laying again the nets whose route has a
point on a window edge inside a pin let the router run past it (below);
the router's source was not read.

Two further attempts (scripts in the ECO stage, run here and then
replaced): the router's first two passes in rounds, which never shift the
windows by 5 cells, left 254 markers after one round, and the next round's
first pass raised them to 508 (stopped; about 15 minutes a pass over the
whole strip); and a sixteen-pass route that falls back to rounds if it
stops, which stopped at the same pin a fourth time.

What the stage does now
-----------------------

- Nets whose route has a point on any of the router's window edges inside
  one of the net's pins are laid again (eco_edge_routes, 22 nets on
  route-20, net5844 among them and one bus hop).
- The nets across the interpolators keep their routes and drivers through
  the stage's slew repair (eco_keep_across). Repair had put a BUFx2 beside
  one end of 10 such nets, since no site lies on the way, one of them
  driving 247 um of M6 across an interpolator, with 59 of the 254 markers
  on that one net. With them kept, 17 nets, repair adds 20 buffers, not 32,
  and the legalizer's largest move falls from 121.9 um to 25.6 um.
- The strip's stage no longer runs the passes that lay again the nets
  around the router's markers (eco_marker_passes). With the two changes
  above, the router's sixteen passes ran past the pin: 1,522 markers after
  the first, 201 after the second, 182 after the third, 2 after the fourth
  and 1 at the end, the route stage's own (M3 spacing from _13162_ to a VDD
  via pad at (239.38, 115.54) um). The pass that then laid again the 50
  nets around that marker found 302 markers after its first pass and
  stalled at 115 from its fourth; a new router call finds markers on
  routes that the previous call left clean (as the reopen step did on
  route-17). That run was stopped and the stage run again without it, at
  the same 8 threads; its router gave the same marker counts pass by pass.

Result (route-20 eco-1)
-----------------------

The stage took 56 minutes (apply session; the opens step found no open
net) and the final stage reads, by the flow's extraction at SS and FF:

.. table:: route-20 eco-1 by the flow

   =======================  ==========  ==========  =========  =======
   Stage                    Setup (ps)  TNS (ps)    Hold (ps)  Markers
   =======================  ==========  ==========  =========  =======
   ECO plan, after swaps    -5.9        -8.4        -19.0      2
   final                    -38.8       -51.4       +1.2       1
   =======================  ==========  ==========  =========  =======

The worst path at final runs from scn_data[19] through hold6019, a hold
buffer of the global-route repair, to input5318, a BUFx2 that drives 41.2
fF at 276.7 ps of slew into u_ingress.beat_data[19] (84.8 ps from its
output to the register's pin, and 59.8 ps of setup time); the next are scn_data[55] at -7.4 ps, scn_data[58]
at -4.2 ps and scn_data[26] at -0.9 ps. The stage's threshold swaps read
the route stage's parasitics, and the swaps after its hold repair found
none to make, so a path that its new routes and buffers slowed is not
repaired. On route-17 sign-off read its eco-2 setup 12.4 ps better than
the flow's final stage (-6.6 against -19.0 ps).

The flat-timing script (make flat-timing) on route-20 eco-1 fails wider
than on route-17 eco-2: setup -118.2 ps at SS against -38.8 ps by the
views (route-17: -36.7 against -6.6 ps), hold -42.1 ps at FF against +1.2
ps (route-17: -16.5 ps), port registers up to 101.9 ps from the mean at SS
and 72.5 ps at FF (route-17: 112.4 and 70.2 ps), and tuba_gen's gsmp_valid
top part 613.2 ps and rst_n 206.8 ps against 577.9 and 200.0 ps. The
flat paths behind the wider setup and hold misses were not read.

Sign-off on route-20 eco-1 without drc, the function checks, rtl and record
(signoff run --only, 8 cores, 18 minutes): 14 checks pass, among them
parasitics, clocks, ir (1.81% VDD, 1.79% VSS, at most 2%), grid, macros
and power. lvs passes (route-17 eco-2 had a short) and nothing fails under
the capacitance row (the BUFx12f port buffers). routing has 1 marker, the
route stage's own M3 spacing from _13162_ to VDD at (239.389, 115.560) um.
slack: setup -13.1 ps at SS from scn_data[19], 1 endpoint, and hold -6.7
ps at FF in both modes from scn_data[63], 11 endpoints (route-17 eco-2:
-6.6 and -1.3 ps). Slew: 286 pins over at SS, 214 at TT and 168 at FF,
worst 0.533 ns at bus_repeater_448/A. bus-plan: every hop within its limit
(bus_hop_447, 288 um for 256 um, is the longest detour), and two station
nets over theirs, g_lane[0].u_station.tw_in_data[73] (34 um for 20 um)
and tw_in_data[89] (43 um for 29 um). vt-share: SLVT 6.7% of the top's
cells.

The whole sign-off run on route-20 eco-1 followed (signoff run --record,
8 cores, 67 minutes, of which drc took 67 minutes from the start of the run
and ended last): 25 checks pass, among them drc on the 429 of the 2,142
windows that the command draws (the 32 wide-wire markers of route-17 eco-1
are gone with the tree rule at the layers' own width), lvs, rtl, equiv,
gatesim (24 items), bench, mutants and coverage. Three stay open, with the
figures of the run above: routing (1 marker), slack (setup -13.1 ps, hold
-6.7 ps) and electrical (the hops' slew, and port_buffers, which the
command reads as in route-17). Its figures are in runs/signoff.csv. The
scan-shift and four-state scripts and the hand-off views were not run on
route-20.

5 groute-21 and route-21: one hop of each shared row spaced
===========================================================

route-21 (branch route-21, 6 threads beside route-20, from route-20's tree)
gives the crossing rule only to the hops whose repeater shares its band row
and channel with another lane's, all but the westmost of each such row: 102
nets, so that no two hops of one row lie on adjacent tracks.

groute-21 converged with no overflow and gave up the rule on no net: setup
-37.4 ps, TNS -360.5 ps and hold -16.5 ps after repair at global route,
against groute-20's -31.4, -360.2 and -15.8 ps at 8 threads. Detailed
routing took 179 minutes on 6 threads (route-20: 78 on 8) and left 3 markers,
M3 against the VSS via pads at x 239.29 um. By scripts/hop_slew.tcl the hop
far ends over 320 ps fell from 272 to 144, and the pins over the limit from
309 to 193, but the worst hop far end rose from 532.8 ps to 593.8 ps: the
spaced rows hold, but the hops of other rows still lie on adjacent tracks.
route-21's ECO stage was started at 7 threads and stopped after its plan:
its swaps left setup at -24.7 ps against route-20's -5.9 ps.

6 Open
======

- Sign-off on route-20 eco-1: setup -13.1 ps and hold -6.7 ps at the west
  inputs, 1 router marker and the hops' slew.
- Setup at the west inputs after the ECO stage (-38.8 ps by the flow): the
  stage's setup swaps do not read the parasitics of its own routes; input
  buffers that drive the long nets to the ingress registers are BUFx2.
- Hop slew: spacing every hop does not fit the band's rows, and spacing one
  hop of each shared row halves the misses but leaves 144 far ends over the
  limit. A repeater halfway, as a feedthrough inside tuba_interp, stays the
  remedy that the plan lacks.
