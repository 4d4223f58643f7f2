=====================================
Interpolator: feedthrough pins moved
=====================================

The first interpolator build with the feedthrough placed one lane every
third M6 track from partition y 86.544 um up (its floorplan log: "227 lanes
every 3 tracks from 86.544 to 129.936 um"). That ran lanes under the two M6
supply pairs that the top now adds in the bus band over each interpolator,
and the strip's floorplan stopped with "lanes run under the band's supply
straps". The pairs stay, because they take the partition's drop from 3.10%
to about 0.8%, so the pins moved. This record compares groute-13, the
build with the pins moved, against that build (groute-12). Both start from
the same synthesized netlist.

1 Lane rows
===========

The lanes now follow the band's row table (specification, section 6.1). No
lane stands over the bank row and its halo or in the rows of the two strap
pairs (partition y 101.79 to 103.95 um and 118.53 to 120.96 um, from the
partition's settings). The lanes fill the rest of the band up to its top
edge, in three runs of rows. Each run holds lanes in proportion to its
tracks, three tracks apart where the run has room and two elsewhere, never
twice two in succession, so no row holds three lanes. The floorplan log
reads::

   floorplan: 227 lanes (87/82/58) on 241/228/161 band tracks, 45 gaps of two
   tracks, from 86.416 to 131.216 um, columns at 119.532/119.628 and
   124.284/124.188 um

The floorplan check holds the placed design to the same rule, and it fails
on its planted case, which now also moves the lane below the lower strap
four tracks up ("ft_east_in[86] at y 102.032 um is in the rows of a band
strap"). The pins of a lane on the first or last track of a run reach up
to 72 nm into the next row, so one pin end (ft_east_in[87], from 103.880
um) lies 20 nm inside the keep-clear figure of 101.9 to 103.9 um given for
the strap pairs (specification, section 5.3). It stays about 0.4 um from
the strap's edge, and the rule counts tracks as the row table does.

2 Markers at the pins
=====================

groute-12's router kept 34 markers through its fourth and fifth passes and
ended with 2, both at a bank pin. Its passes were run again with a marker
report after each (the same counts, 961, 669, 66 and 34). After the first
pass 72 markers named a feedthrough net, all on M5 between a pin and the
routing blockage that keeps the partition's own M5 out of the strip::

   violation type: Metal Spacing
       srcs: obstruction:  net:ft_east_in[39]
       bbox = (119.6400, 93.9600) - (119.6640, 94.1150) on Layer M5

The blockage covered the strip with a window 24 nm beside and 48 nm beyond
each pin. The router keeps 72 nm, the spacing of wide M5, from a blockage
25 nm or wider, so every pin started in a spacing marker, which the router
cleared only by finding an access that stays inside the pin. Four of the 34
stubborn markers were still at one pin (ft_east_in[143]). The other 30 lay
in the element table's clock nets near x 27 um and at bank pins, away from
the strip.

In a trial the blockage was given the layer's width (an effective width of
24 nm), which the router ignored (961 markers after the first pass again).
The strip is now blocked track by track, each blockage one wire wide, so
the router treats it as narrow metal. In a second trial such blockages,
open only on a pin's own track and 72 nm beyond its ends, still left 30
markers at the pins after the first pass. They came from the end-of-line
rules: a V4 landing can hang off a pin's end by up to its own length, and
the keep-out beside its end reaches 24.25 nm to the side, past the 24 nm
to the next track. So each track is now open within 96 nm of the ends of
the pins on it and on the tracks beside it.

3 Results
=========

The results of both builds are listed below. Setup is at SS and hold at FF,
and the through path is a feedthrough from input to output pin at SS
against its 89 ps.

.. table:: groute-12 and groute-13

   ====================================  ===============  ===============
   Figure                                groute-12        groute-13
   ====================================  ===============  ===============
   Lanes (runs)                          227 (1)          227 (3)
   Lane tracks (partition y, um)         86.544-129.936   86.416-131.216
   Before repair, WNS / hold (ps)        -92.7 / -0.4     -66.0 / +0.9
   Global route WNS / TNS (ps)           -0.7 / -0.7      -0.7 / -0.7
   Global route hold (ps)                -5.9             +9.4
   Overflow                              0                0
   Cells                                 26,593           26,477
   Through path (ps)                     34.9 to 36.2     34.9 to 36.3
   Through path slack, worst (ps)        +52.8            +52.7
   LVT / SLVT share                      28.7% / 2.5%     28.1% / 2.7%
   ====================================  ===============  ===============

4 Route and final
=================

groute-13 was routed, repaired and finished with the flow's own stages
(route, eco, final, gds and views, at 5 threads). Its M5 markers fell to
10 after the first pass and to none from the third, where groute-12 had 74
and 84 after its first two. The router's passes are listed below.

.. table:: Router markers by pass

   ==========  ====  ===  ===  ==  ==  ==  ==  ====
   Build       0     1    2    3   4   5   6   last
   ==========  ====  ===  ===  ==  ==  ==  ==  ====
   route-12    6380  961  669  66  34  34  4   2
   route-13    6287  924  594  43  18  9   9   1
   ==========  ====  ===  ===  ==  ==  ==  ==  ====

The marker left is a short on M4 between bank_macro[2] and its address[2]
pin net, of the same kind as route-12's two at bank_macro[10]. The ECO's
passes cannot lay it again and report it once more after each pass (3 at
the end, as in route-12). No net but the feedthrough nets has M5 in the
strip (read from the routed DEF). The final figures are listed below, with
the through paths on the final extraction.

.. table:: route-12 and route-13 after the final stage

   ====================================  ===============  ===============
   Figure                                route-12         route-13
   ====================================  ===============  ===============
   Final WNS / TNS (ps)                  +5.6 / 0         +6.2 / 0
   Final hold (ps)                       +9.0             +9.0
   Router markers (route, after ECO)     2, 3             1, 3
   Cells                                 95,522           95,369
   Through path (ps)                     34.0 to 35.4     34.1 to 35.6
   Through path slack, worst (ps)        +53.6            +53.4
   LVT / SLVT share                      28.8% / 2.6%     28.2% / 2.8%
   ====================================  ===============  ===============

The abstract written from groute-13's global-route database and the one
from its final database are the same file, so the strip can take its lane
tracks from either.

5 Global route stopped
======================

The flow's global-route stage stopped groute-13 in its second global
route, after the setup repair on global-route parasitics::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
   (60, 200) usage=65535 limit=2600

The edge lies at x 34.2 um and y 114.0 um, in the element table, away from
the strip. It stopped the same way at 4 threads, with the strip blocked by
one rectangle, and with the delay cells of the hold mend left out. It did
not stop with the setup repair left out, or with the setup repair kept
from removing buffers (``-skip_buffer_removal``), so the router's usage
underflows when a removed buffer's nets are routed again. groute-13's
database was made by the stage's script with that one option added, from a
copy. The stage script was not changed, so ``make groute-tuba_interp``
still stops on this netlist.

6 Not checked
=============

Sign-off was not run on route-13, and the strip's floorplan was not run on
its views, so the top's check of pins under the band's straps has not seen
these pins. The drop under the band with the new pins was not analysed
again.
