=======================================================================
Top: reply registers at the west pins, tree wire rule, spaced crossings
=======================================================================

These runs are on branch route-20 (and route-21 for section 5), which is not
merged: the ECO stage stops on route-20 (section 4). Every top run here uses
the final partition views of tuba_gen route-9 eco-3 and tuba_interp route-11
eco-3, and 8 threads unless a run says otherwise.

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

4 The ECO stage on route-20 stops
=================================

The ECO stage's apply session added 153 cells (the 12 port buffers, slew
and hold buffers), took hold at FF from -19.0 ps to +3.1 ps by the flow's
extraction, and laid 292 nets again. Its router then went from 2,119
markers after the first pass to 254 after the second, and stopped in the
third (DRT-1231: u_gain.u_exponential.rotation_tag[2][17]/SI has no access
point). A second attempt with the router's pin access run for every cell
first stopped at the same pin in the same pass, and so did a third with
the router's end iteration set to 2 (a copy of the stage, not committed).
route-17's ECO router had reached 0 markers in its first pass. So route-20
has no final database and no sign-off run, and the branch is not merged.

The stage's database just before its router (written by a copy of the stage
that stops there) shows the register's SI on net5844, which the stage's
hold buffer hold5846 (HB4xp67) drives from the row above, 1.1 um east; both
pins hold one access point in the database. The cause in the router was not
found in this session.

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
route-21 was not taken through the ECO stage, which stops on route-20.

6 Open
======

- The ECO stage's stop on route-20 (section 4), without which neither the
  tree rule's effect on drc nor the reply registers' effect on sign-off's
  slack is measured.
- Hop slew: spacing every hop does not fit the band's rows, and spacing one
  hop of each shared row halves the misses but leaves 144 far ends over the
  limit. A repeater halfway, as a feedthrough inside tuba_interp, stays the
  remedy that the plan lacks.
