==========================================================================
Top: one ECO round, the clock balanced on flat-timed partition insertion
==========================================================================

route-20 eco-4 is the strip's ECO stage of this record's flow, run once on
route-20's routed database (make eco-tuba_sfg, 6 threads), with the final
partition views and netlists of tuba_gen route-9 eco-3 and tuba_interp
route-11 eco-3. Flat timing is make flat-timing on its final database. The
typical corner was first run by hand with a copy of the script whose corner
list adds it. make flat-timing now takes it, and its run is given at the end
of section 3.

1 Cause
=======

The balance of route-20 eco-2 foresaw each partition's mean register
arrival as its clock pin's arrival, less the delays of the pads that it
took out, plus the partition's insertion from an ideal clock port. The
table below sets that forecast against the ECO stage's own timing of the
first round's result (pin arrival plus the same insertion) and against flat
timing of eco-3 (late arrival at SS).

.. table:: Partition registers, mean late arrival at SS (ps)

   ===========  ========  =============  ==============
   Level        foreseen  timed, eco-2   flat, eco-3
   ===========  ========  =============  ==============
   top          754.4     777.2          792.1
   u_gen        777.4     807.2          833.0
   u_interp0    781.1     814.0          856.4
   u_interp1    765.5     791.3          833.4
   u_interp2    758.9     783.3          829.0
   u_interp3    774.2     797.6          818.3
   ===========  ========  =============  ==============

Three causes add up in these figures:

- The pins came 23 to 33 ps after the forecast. Of that, 16 to 25 ps moved
  the whole tree and the top's registers with it: the run from the clock
  pin gained 2 to 6 fF of coupling from the round's new routes
  (clknet_run_0 19.5 to 25.7 fF). The other 4 to 9 ps is the wire that the
  leaf drove itself once the pads were out, from leaf to pin 27.4 ps before
  and 35.3 ps after at u_interp0. Timed in the session, the removal showed
  none of it, because a net whose pins change loses its parasitics there
  (u_gen/core_clk at the leaf's own arrival, 544.8 ps).
- Behind the bare leaf, the partition's own clock input net is part of the
  leaf's load. The views give the clock pin 4.5 fF, where that net holds
  11.3 fF on about 2.5 kohm in tuba_interp (15.3 fF in tuba_gen). Flat
  timing puts the slew at the partitions' first clock buffers at 177 to
  227 ps at SS, and 63 to 84 ps behind u_interp3, which kept a pad. Those
  nets load the leaves that the top's trees share, and the top's registers
  came 14.8 ps later in flat timing than in the top's own (792.1 against
  777.3 ps).
- The goal, the mean of the top's registers, was out of reach: with every
  pad out, u_gen and u_interp0 still came 23 and 27 ps after it by the
  balance's own figures.

2 Fix
=====

- Each partition's clock pin keeps a pad, a BUFx12f (eco_pin_pad), which
  drives the partition's input net alone. A BUFx4 pad took 57.8 ps at SS
  for that net in flat timing and 41.1 ps into another pad.
- The insertion step now follows the plan and times the strip flat on the
  plan's netlist and extraction with both partitions' routed netlists and
  parasitics (insertion.tcl). It swaps the pin pad cell in and reads the
  delay from the pad's input to the partition's mean register arrival, with
  the slew of a pad and of the leaf wire annotated at that input.
- Every pad stands at the input that it feeds, so the wire to a chain ends
  where it ended. A branch keeps at least one pad and loses the pads nearest
  its input first. The nets whose pins changed take their extraction with
  the new pin in place of the old one, and the whole file is read again,
  because a file read for a corner replaces every net's parasitics there (a
  file of the changed nets alone left 23,472 drivers unannotated).
- The goal is the latest arrival that every branch can reach at each
  corner. After each pass the balance times the branches again in the
  session and corrects them, until a pass changes nothing.
- The strip runs one ECO round (eco_rounds 1).

The insertion step's lines, and the balance's first and last lines:

.. code-block:: text

   eco insertion: u_gen     behind clk_pad_3 240.6 ps late SS, 142.4 ps early FF (250.3 and 147.3 on the leaf wire) over 7171 registers
   eco insertion: u_interp0 behind clk_pad_5 235.2 ps late SS, 130.4 ps early FF (249.7 and 137.6 on the leaf wire) over 2554 registers
   eco balance: goal 825.1 ps late SS, 506.9 ps early FF, the latest earliest arrival
   eco balance: pass 1 changed 34 branches, foresees a mean of 823.6 ps late SS, 504.2 ps early FF
   eco balance: pass 1 carried the parasitics of 33 nets
   eco balance: pass 2 changed 14 branches, foresees a mean of 824.3 ps late SS, 504.8 ps early FF
   eco balance: pass 3 changed 0 branches, foresees a mean of 824.3 ps late SS, 504.8 ps early FF
   eco balance: timed mean 824.3 ps late SS, 504.8 ps early FF; branches 814.0 to 841.7 and 486.5 to 510.4

The first pass misjudged the gates that got a BUFx2 behind another pad by
up to 37 ps, because eight of the ten fine pads that it measured stood on
a leaf wire, and the second pass corrected them. The tree went from 95 pads (85
BUFx4, 10 BUFx2) to 189 (169 BUFx4, 15 BUFx2 and the five pin pads): the
top's branches took one to four pads each, u_gen lost one and u_interp3
gained one.

The balance's own timing and flat timing of the result agree within 3.3 ps
for every partition, as the next table shows.

.. table:: Partition registers on eco-4, late at SS and early at FF (ps)

   ===========  ==============  ==============
   Level        balance         flat timing
   ===========  ==============  ==============
   u_gen        814.0, 505.9    815.1, 506.5
   u_interp0    825.1, 506.9    822.6, 504.9
   u_interp1    835.2, 510.4    838.5, 512.2
   u_interp2    830.1, 508.2    832.7, 509.5
   u_interp3    829.3, 502.0    831.3, 503.0
   top          n/a             829.4, 497.2
   ===========  ==============  ==============

3 Result
========

Repair added 20 slew buffers and 436 hold buffers. The router laid 892 nets
again, and its passes went from 1,892 markers to none. The opens step found
no open net. Flat timing on route-20 eco-4:

.. code-block:: text

   flat_timing FAIL slow: setup -31.8 ps (tns -112.2), hold -16.6 ps (tns -28.1), port registers within 39.1 ps of the mean, bar 44.5
       u_gen rst_n: top part 296.9 ps over 200.0 at rst_n
       mean arrival 772.1 ps over 21153 registers; at port registers the level means spread 30.9 ps, all span 60.2 ps
   flat_timing FAIL fast: setup 175.6 ps (tns 0.0), hold 1.3 ps (tns 0.0), port registers within 32.5 ps of the mean, bar 44.5
       12 drivers unannotated, 0 partially
   flat_timing FAIL typical: setup 112.9 ps (tns 0.0), hold -4.9 ps (tns -7.1), port registers within 35.2 ps of the mean, bar 44.5

The table compares eco-4 with eco-3 (two rounds) and eco-2 (the first of
them). The flow's figures are its extraction at final, the flat ones make
flat-timing's, and the level means are flat timing's mean arrival (middle
of early and late) less the mean over all registers.

.. table:: route-20 eco-4 against eco-2 and eco-3

   =================================  ==============  ==============  ==============
   Figure                             eco-2           eco-3           eco-4
   =================================  ==============  ==============  ==============
   ECO rounds                         1               2               1
   Stage time (min)                   71 (8 thr.)     111 (8 thr.)    64 (6 thr.)
   Setup at SS, flow (ps)             -76.0           -10.2           -11.1
   Hold at FF, flow (ps)              -13.2           -0.6            -7.6
   Flat setup at SS (ps)              -112.1          -46.4           -31.8
   Flat hold at SS (ps)               not recorded    +2.6            -16.6
   Flat setup, hold at TT (ps)        not run         not run         +112.9, -4.9
   Flat setup at FF (ps)              not recorded    +156.8          +175.6
   Flat hold at FF (ps)               -20.9           -20.9           +1.3
   Port registers from the mean       67.1, 68.0      67.2, 68.0      39.1, 32.5
   (SS, FF; ps)
   Level means at SS (top, u_gen,     not recorded    -31.8, +5.8,    +4.4, -10.5,
   u_interp0 to 3; ps)                                +28.0, +6.9,    -3.3, +12.7,
                                                      +2.8, -7.2      +7.3, +5.8
   Level means at FF (ps)             not recorded    -31.9, +11.7,   -9.3, +1.9,
                                                      +22.3, +6.9,    +0.1, +6.9,
                                                      +5.9, -20.9     +4.0, -2.7
   tuba_gen rst_n top part at SS (ps) 290.8           291.0           296.9
   Port groups over their split       not recorded    rst_n           rst_n (SS, TT)
   =================================  ==============  ==============  ==============

Every partition port group is within its split at every corner except
tuba_gen's rst_n (296.9 ps at SS, 206.4 ps at TT, 154.0 ps at FF, against
200 ps). The worst setup paths at SS in flat timing are that reset, from
u_reset.top_rst_n to u_gen/u_sequencer.key_parity_plus1[31] (-31.8 ps), and
u_reply.read_pointer[2] to u_reply.rpl_data[31] (-11.1 ps), which is also
the flow's worst. The worst hold paths at SS and TT run from the west
inputs (scn_data[1], -16.6 ps) to the ingress registers: the top's
registers now stand about 37 ps later at SS than on eco-3, and an input's
hold check spans the whole latency from the register that its delay counts
from to the capturing one, with 5% derate on each. The flow's hold at FF,
-7.6 ps, is on the coefficient outputs against tuba_interp's fast view,
whose clock-to-output is 113.8 ps from the clock pin. In flat timing the
worst hold through each interpolator's pins at FF is +27.6 ps or more.

make flat-timing now times TT in a session of its own, between SS and FF.
Its run on eco-4 (the same netlists and SPEF, 6.6 minutes, 2.5 GB) prints
exactly the lines of the run by hand:

.. code-block:: text

   flat_timing FAIL typical: setup 112.9 ps (tns 0.0), hold -4.9 ps (tns -7.1), port registers within 35.2 ps of the mean, bar 44.5
       12 drivers unannotated, 0 partially
       u_gen rst_n: top part 206.4 ps over 200.0 at rst_n
       mean arrival 625.4 ps over 21153 registers; at port registers the level means spread 18.3 ps, all span 55.5 ps

The level means at TT, from the mean over all registers, are -3.3 ps for
the top, -3.7 ps for u_gen and -1.5, +9.4, +6.0 and +1.0 ps for u_interp0 to
u_interp3. The port registers stand within the bar at TT as at SS and FF.
The run still fails on the hold at the west inputs (-4.9 ps), on
tuba_gen's rst_n and on the unannotated drivers, as at SS.

The script then gained the feedthrough checks, and make flat-timing was run
again on eco-4 with them (27.5 minutes for the three corners and the two
planted cases). It reads the same figures at SS, TT and FF. Every corner
fails in addition on the feedthrough, because eco-4's interpolators have
none: no lane is driven in u_interp0 to u_interp2 against the lane map's
227, 222 and 217, and no broadcast path crosses the copies. The slow lane
of the planted case cannot be planted, so that case fails as well
(bad_feedthrough: nothing was planted). The planted port net still fails in
every instance.

4 tuba_gen's reset
==================

Synthesis keeps one register for the RTL's top_rst_n and gen_rst_n, which
hold the same value. On route-20 it stands at (226.5, 68.8) um, 36 um east
and 73 um south of u_gen's rst_n pin at (190.6, 141.5) um, and drives nine
loads from its QN.
Flat timing at SS on eco-3 reads 138.5 ps from its clock to QN (192 ps of
slew), 14.0 ps of wire and 50.4 ps in the inverter behind it, and 48.9 ps
in a BUFx2 that drives the pin's wire, which takes 29.4 ps: 281.4 ps of the
291.0 ps top part,
against the 200 ps that tuba_gen's constraints leave the top.

The floorplan now splits the register again, as u_reset.gen_rst_n with an
inverter of its own that drives only the pin, and places both in the row
beside the pin. That changes the placement, so it was run through placement
only (place-22: make place-tuba_sfg into a build folder of its own, 2
threads). The other
placement figures match route-20's (design -119.2 ps against -145.2 ps,
3_place +0.6 ps against +1.2 ps, 86.9% utilization).

.. table:: Reset register to u_gen/rst_n at placement, SS, ideal clock (ps)

   ==================  ===========  ===========
   Part                route-20     place-22
   ==================  ===========  ===========
   Clock to QN         123.7        59.9
   Inverter            57.9         35.3
   BUFx2 and wire      73.3         none
   Wire to the pin     n/a          0.4
   Total               254.8        95.5
   ==================  ===========  ===========

To take it to flat timing, the strip must be built again from the
floorplan: by route-20's stage times at 8 threads about 6 minutes to
placement, 11 for the tree, 7 for global routing, 78 for detailed routing,
64 for the ECO stage and 15 for flat timing, about three hours, and 42
minutes more for a whole sign-off run.

5 Not run or open
=================

- No sign-off run was made on eco-4. The flow's hold at FF (-7.6 ps on the
  coefficient outputs) will fail the slack check on the views, though flat
  timing meets it.
- The reset split was not routed. Equivalence and scan shift were not run
  on its netlist.
- Flat timing's two new unannotated drivers are the stacked pads
  clk_pad_189 and clk_pad_190, whose output net the router joined without
  a wire. The other ten are inside the partitions, as on eco-3.
- The west inputs' hold at SS and TT, and the reply select path
  (-11.1 ps), are open.
