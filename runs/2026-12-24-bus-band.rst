================================
Bus band, top grid and west pins
================================

1 Grid
======

In route-8 the generator's VDD was open: its M6 pins and the top's M8
straps ran parallel, and no VDD strap of one overlapped one of the other.
The top's stacks from M8 to the interpolators' M5 pins broke V6 spacing
(59,577 markers), because the technology LEF gives V6 cuts 34 nm apart where
the kit's deck wants 45 nm, and their M6 landing pads took the 1.6 um width
of the M8 straps, beyond the deck's 640 nm (M6.W.2, M6.W.3).

The top now has a mesh of its own on every layer from M5 to M9. M6 (level)
and M7 (upright) straps are 0.544 um, M7 crosses the generator's M6 pins, V6
arrays have a cut pitch of 78 nm, and M8 and M9 are 1.8 um wide at a pair
pitch of 5.6 um. On the floorplan, signoff's macros check found the
generator's supply reaching the grid (its only failing item was cells
overlapping u_gen before legalization). A DRC run of the kit's KLayout deck
on two 14 um windows of that floorplan, one on interpolator 1's west edge
and the channel beside it, one over the generator's middle, gave only the
via-array classes that stock blocks break (V4 to V7 AUX.2) and cut widths
where the window cut a via. No V6.S, M6.W or M7.W marker was left.

signoff's ir report of route-8 (VSS 5.89%, 41.3 mV at u_interp3) was read
from its voltage and current files. The analysis feeds a partition's current
in at the middle of each pin shape, which for an interpolator is one height
(83.57 um) across its 46 M5 pins, each 0.12 um wide. The drop built from
there: on M9 between the M8 crossing and the bumps (8 mA over 15 um of a
1.6 um strap) and in the 0.12 um pins. One M6 pair now lies tight against
that height and one M7 pair against the generator's pin middle, M8 and M9
cover 64% of their layers, and a bump lands on every strap of its net under
its pad. A PSM session of our own, with the partitions at signoff's powers
of route-8 and the station and repeater cells at theirs, reproduced
signoff's 41.3 mV at u_interp3 on route-8's placement. On the new grid it
gave these drops (estimates, not sign-off figures):

.. table:: Static drop, own estimate (VSS)

   ==================  =============  =============  ===================
   Place               route-8 grid   new grid       Note
   ==================  =============  =============  ===================
   u_interp3           41.3 mV        9.4 mV         1.34%
   u_gen               21.0 mV        4.8 mV         0.68%
   channel repeaters   not reached    15.2 mV        2.17%, 30 um band
   ==================  =============  =============  ===================

The channels' band rows have no M6 strap, so their current runs on the top's
M5 straps to the M6 straps beyond the band. At an M5 pitch of 5.4 um the
repeater columns read 75.9 mV. The M5 pitch is now 1.35 um. The band has
since grown to 49.7 um, which lengthens that path, and this estimate was not
repeated. VDD read 27.3 mV at the 2.7 um pitch and was not repeated either.

2 Band and hops
===============

In route-8 the hops went round the interpolators on M2 to M4 in the rows
south and north of them. Those rows are now cut, and M2 to M5 closed there;
M6 is closed over the interpolators outside the band. The repeaters stand in
their lane's row. The first band (groute-9, 30 um) overflowed on M6: global
routing offers 3 tracks in each 0.57 um cell over an interpolator, 159 across
the band against 214 lanes, and the hops spilled over the closed M6 outside
it. At 49.7 um (groute-10) the band held most hops, and the worst path left
the buses:

::

    groute-10  wns -420.6 ps  tns -121588.9 ps  hold -224.1 ps  cells 27327
    M6  728311  355967  48.88%  3 / 0 / 24449
    bus_plan FAIL ... longest detour: bus_hop_14 579 um for 254 um

.. table:: Before and after, at global route (SS setup, FF hold)

   =====================  ===========  ===========  ===========  ===========
   Figure                 groute-8     groute-9     groute-10    groute-11
   =====================  ===========  ===========  ===========  ===========
   Band height            none         30.2 um      49.7 um      49.7 um
   WNS (ps)               -1,478.8     -1,139.8     -420.6       -864.5
   TNS (ps)               -136,277     -334,835     -121,589     -260,616
   Hold (ps)              -32.4        -500.7       -224.1       -456.2
   Overflow               108          132,612      27,174       1,938
   tw on M2/M4 over       732 um       6,879 um     196 um       0 um
   the interpolators      (route-8)
   Longest hop route      771 um       559 um       579 um       447 um
   Worst hop input slew   2.67 ns      n/a          753 ps       615 ps
                          (route-8)
   =====================  ===========  ===========  ===========  ===========

The worst path of groute-10 runs from u_ingress to u_reply in the west, with
985 ps of slew on the west tap's leaf clock net at u_ingress. The clock
trunk and its taps are being rebuilt separately, and the trunk's rows at
the top of the band are kept free for it.

groute-11 deals the lanes evenly over the band and gives M6 no global-route
adjustment at the top. Overflow fell to 1,938 (M6 1,362), and every bus wire
over the interpolators is on M6 in the band (tw 34,415 um over each of
u_interp0 to u_interp2, against 141 x 244 = 34,404 um). 193 hops still run
more than 1.1 times their span plus 10 um, up to 447 um for 255 um, in the
channels, where the station cells of some lanes stand far from their rows.
The worst input slew at a repeater fell to 615 ps. Setup read -864.5 ps and
hold -456.2 ps, again on the west paths from u_ingress to u_reply, whose
tree already read -162.1 ps at cts (-57.5 ps in groute-10). The west clock
is the next work, with the trunk.

::

    groute     wns  -864.5 ps  tns -260616.4 ps  hold -456.2 ps  cells 27647
    M6  1016060  359221  35.35%  2 / 0 / 1362
    bus_plan FAIL ... longest detour: bus_hop_111 447 um for 255 um

On this run's placed database, signoff's grid and macros checks pass
(lock,grid,macros with -D stage=3_place): the generator's VDD reaches the
grid and every supply pin is connected.

3 West pins
===========

The 127 west pins stood one track apart on M4 to M7 in route-8 (8 shorts
and 36 markers). They now alternate between M4 and M6, two tracks apart on
each layer, between 0.4 and 8.3 um, with the M6 pins below the channel's
supply pair. Their routing was not checked: no detailed route was run.

4 Not run
=========

No detailed route, no whole sign-off run and no signoff ir run was made on
the new floorplan, so routing, drc, lvs and ir keep their route-8 rows.
