=====================================
Interpolator with feedthrough strip
=====================================

These runs are on branch ft-interp, with the RTL of branch ft-rtl merged:
tuba_interp gains ft_east_in/out[217:0] and ft_west_in/out[8:0], one
BUFx12f repeater per lane (227), and the floorplan, constraints and abstract
that the interpolator partition document describes in section 8.1. They ran on 6
threads on a shared machine (load 8 to 14), so the stage times below are
longer than an idle machine gives. The comparison is with groute-11 and
route-11 eco-3, the views that route-20 eco-3 uses. The runs table names
these runs groute-12 and route-12 eco-1 of tuba_interp (the strip's
groute-12 is another run).

1 Changes
=========

- Floorplan: the grid is built ahead of the pins. The strip lies between the
  M5 straps at 119.352 and 124.440 um, the gap nearest the middle. Lane n
  (ft_east 0 to 217, then ft_west) sits on every third M6 track from the first
  row above the bank row's halo, y = 86.544 + 0.192 n um, with its pins on M5
  tracks 119.532/119.628 um (west column) and 124.284/124.188 um (east column)
  by lane parity, and its repeater fixed at 120.852 or 121.932 um in the row
  that holds the track. Westbound lanes enter at the east column, so that no
  lane's two hops share a track. The repeaters and both nets of each lane are
  dont_touch. M5 is blocked in the strip except 36 nm beside and 48 nm beyond
  each pin (463 blockages). The partition's and the top's M6 tracks coincide
  (both start at 16 nm on a 64 nm pitch, and the partitions' origin y of 8.64
  um is 135 pitches; M5 starts at 12 nm on 48 nm in both, and u_interp0's x of
  243.648 um is 5,076 pitches), read from the track grids of this run's
  floorplan and of the strip's.
- Constraints: 386 ps before the ft inputs and 387 ps after the ft outputs in
  both modes, a 25 fF load, and a BUFx8 driver in place of the channel's
  BUFx12f, because sign-off takes no driver above drive 8 (the first early
  run failed driver/func and driver/shift on all 227 inputs). The port entry
  ft_* stands ahead of the 578 ps entry.
- Abstract: the M5 obstruction is cut around the strip's blockages.
- Synthesis: insbuf put a BUFx2 between every repeater and its output port
  (the wrapper's output wire kept the net's name because the cell drives it
  directly), which the floorplan's lane search caught. The level now names
  that wire for renaming before the last clean-up.
- ECO stage: the apply step found no clock buffer whose name holds bus
  brackets (clkbuf_1_0__f_u_element_table.entry[16].entry_clk), and the
  marker passes found no marker net with bus brackets, so they laid nothing
  again and took 2 markers to 4. Both now look the database name up first.

2 Runs by stage
===============

groute-12 is the run with the BUFx8 constraints. Its floorplan equalled the
first pass's, and its global placement did not (section 5). The first pass,
with the BUFx12f driver, reached global route at +0.1 ps, 0 ps of TNS and a
hold of -0.7 ps, and was routed too (25 min, 2 markers at bank 2) before it
was set aside.

.. table:: groute-12 and route-12 of tuba_interp against groute-11 and route-11 eco-3

   ===============  =============  =============  ==============  ==========  =========  ========
   Stage            Setup (ps)     TNS (ps)       Hold (ps)       Overflow    Markers    Wall
   ===============  =============  =============  ==============  ==========  =========  ========
   synth            n/a            n/a            n/a             n/a         n/a        12 s
   floorplan        n/a            n/a            n/a             n/a         n/a        53 s
   global           -18.9          -18.9          -9.7            n/a         n/a        124 s
   3_place          +0.8           0              -0.4            n/a         n/a        31 s
   4_cts            -11.9          -53.3          -4.3            n/a         n/a        79 s
   5_groute         -0.7 (-1.0)    -0.7 (-1.0)    -5.9 (-0.2)     0 (0)       n/a        130 s
   5_route          n/a            n/a            n/a             n/a         2 (2)      48 min
   ECO, 76 swaps    +5.6           0              -1.8            n/a         n/a        66 min
   final            +5.6 (+8.4)    0 (0)          +9.0 (+11.6)    0 (0)       3 (0)      46 s
   ===============  =============  =============  ==============  ==========  =========  ========

Figures in brackets are groute-11's and route-11 eco-3's, all from the
flow's own reports (SS setup, FF hold). The GDS took 5 s and the views 66 s.
Hold at global route misses by 5.9 ps at FF on icfg_row inputs behind a hold
buffer and the port buffer, the class that the ECO stage repairs on the
routed database, where it ended at +9.0 ps.
Utilization at the floorplan is 54.0% and 18,432 cells (route-11: 53.8%
and 18,079 cells).

3 Through paths and the strip
=============================

Each through path is its input pin, a few micrometres of M4, the repeater
and the wire to the output pin. The table gives all 227 paths against their
89 ps at SS, from a session of the flow's setup on each stage's database:
placement parasitics at 3_place, a fresh global route at 5_groute, and the
final stage's extraction at final.

.. table:: Through paths

   ===========  =====================  =====================  =============
   Stage        Delay at SS (ps)       Setup slack (ps)       Hold at FF
   ===========  =====================  =====================  =============
   3_place      34.0 to 34.7           +54.3 worst            +8.9 ps
   5_groute     35.0 to 36.3           +52.7 worst            +9.6 ps
   final        34.0 to 35.4           +53.6 worst            +9.0 ps
   ===========  =====================  =====================  =============

::

    386.0  679.9 v input external delay
      2.6  682.5 v ft_east_in[42] (in)
     27.3  709.8 v east_lane[42].u_feedthrough.u_repeater/Y (BUFx12f_ASAP7_75t_L)
      6.3  716.1 v ft_east_out[42] (out)
             52.7   slack (MET)

The global router reported no overflow (M5 usage 9.70%, groute-11 9.60%;
M5 capacity 490,082 against 496,169). Counted from the guides of a fresh
global route of each 5_groute database, the strip's 0.57 um cells carry on
average 6.0 nets on M4 against 4.2 before (the lanes' hook-ups), 7.7 against
7.0 on M2 and 3.6 against 3.5 on M3, and only feedthrough nets use M5 there
(454 nets, no other). The placement picture of the strip shows the two
repeater sites filled row by row between the pin columns and the partition's
own cells packed up to the straps on both sides. The floorplan check passes
on the global-route and final databases: every repeater stands between its
pins, fixed, with dont_touch on it and its nets, and no other cell joins a
lane.

4 Route and ECO
===============

Detailed routing took 48 minutes and left 2 markers, both on one net at the
east edge of bank 10, outside the strip:

::

    Short          bank_macro[10].u_sram.u_macro and net bank_macro[10].u_sram.address[1]  M4 (219.781, 78.960)
    Metal Spacing  net bank_macro[10].u_sram.address[1] and VDD                            M4 (219.781, 78.984)

It is the class of route-11's bank-8 marker: a wire on M4 that reaches a pin
just inside the macro's edge. The ECO stage (76 threshold swaps, then 94
cells from slew and hold repair) laid 184 nets again, one of them for the
markers, and its marker passes went from 2 to 1, 2 and 3 markers, all M4
spacing between that net and the macro near x 219.83 um. Flow figures on the
final database: setup +5.6 ps at SS, hold +9.0 ps at FF, and the worst hold
path is a through path. The written abstract has all 454 feedthrough pins on
M5, none under the cut M5 obstruction, and the slow Liberty view holds 227
through arcs.

5 What failed or went unchecked
===============================

- The pins on the north and west edges moved by up to 15.0 and 12.5 um
  (164 of 260), because the trial placement that the pin placer reads now
  sees the 227 fixed repeaters. They keep their edges, layers and placing
  commands.
- flow/flow.mk gives the stages after the floorplan no stamp of the
  constraints, which global placement, repair and the tree read: the
  driver change rebuilt only the floorplan, identical, until the later stamps
  were removed by hand, and the databases then differed.
- On a small top (three lanes over the partition's abstract, routed by the
  detailed router), the review's failing case of no access point did not
  occur with the uncut obstruction either: both abstracts routed each lane
  straight along its M6 track with one V5 onto the pin and no marker. With
  the cut, the top's V5 landings lie clear of the obstruction, so the
  abstract states what the partition holds there.
- The 3 markers at bank 10 stand; sign-off's routing check allows none, and
  the ECO stage's marker passes do not converge on them.
- The kit's LEFs carry no antenna data, so the abstract has none.
- Timing through the banks rests on their typical-only views and is an
  estimate. Sign-off was not run on these databases, and the top was not
  rebuilt on the new views.

Lanes clear of the band's strap rows (groute-13)
------------------------------------------------

The top's two supply pairs inside the band (specification, section 5.3)
run where route-12 had lanes, and the strip's floorplan stops on such a
clash. The floorplan at this commit leaves out the rows over the bank row
and those of the two pairs, and deals the 227 lanes over the three runs of
rows that remain (87, 82 and 58 lanes on 241, 228 and 161 tracks), three
tracks apart and two apart in 45 places, never twice in succession. The
strip's M5 blockage is now laid track by track around the pins, because the
router kept the wide-metal spacing from the strip-wide blockage and left a
spacing marker at every pin in a trial route. groute-13 reads setup -0.7 ps
and hold +9.4 ps with no overflow. Its early views (written from the global
route database) were read by the strip's floorplan, which placed the band's
pairs with no lane under them. groute-13 has not been detail-routed here.
