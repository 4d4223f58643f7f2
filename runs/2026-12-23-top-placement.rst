===================================
Top placement: the broadcast hop
===================================

1 First placement
=================

The strip was first placed at 1,185 x 162 um with the partitions' views
from their placed databases. Every failing path ran from the broadcast
register to the station of u_interp3, about 760 um east:

::

    3_place    wns  -271.1 ps  tns  -19593.1 ps  hold   -0.0 ps  cells 27070
    u_broadcast.tw_data[9] -> g_lane[3].u_station.tw_data[9], 572 ps in the last wire segment

Two causes were found. Flat synthesis had merged the four stations'
registers, so one flop fed all four interpolators; the station module is
now flattened only after mapping. And the stations were left to the placer
and the buses to repair, with every wire estimated at the kit's average
layer (32 ohm/um against 11.9 on M6).

2 Fixes
=======

Each station is found by name, packed into the channel west of its
interpolator beside the west pins, and fixed. A cell that feeds only one
station, or whose inputs all come from one station or its interpolator, is
counted as part of that station, so a station's reset gate no longer runs to
the top logic region and back. Every net between the region and a station,
or between stations, gets a BUFx12f repeater in each channel it passes (211,
214, 213 and 1 in channels 0 to 3), as the bus plan asks, and the hop nets
are kept out of repair. The top's wires are estimated on M6 and M7.

Two tool errors were met on the way. Marking the repeaters themselves do
not touch stopped placement (RSZ-3006) and made the supply connection skip
them (ODB-0383), so only the hop nets are marked. Five ingress flops left
55 um inside the generator's outline by timing-driven placement failed
legalization until the legalizer's limit was raised to 108 x 60 um.

3 Result
========

The hop to u_interp3's station after the fix, at SS with the M6 and M7
estimate:

::

    u_broadcast.tw_data[100]/QN           69.9
    _20929_ (INVx1, top logic)            57.5
    bus_repeater_249 (channel 0)          43.7
    bus_repeater_250 (channel 1, 254 um) 121.0
    bus_repeater_251 (channel 2, 254 um) 118.7
    station D (channel 3, 254 um wire)    57.3   arrival 468.1, required 811.2
    slack +343.2 ps

One 254 um hop with a BUFx12f takes 119 to 121 ps, against the review's
estimate of 110 ps. The 760 um hop with setup and uncertainty uses 546 ps of
the 889 ps period. The table gives the placement figures before and after.

.. table:: Top placement

   ================================  ===========  =========  ==========  ======
   Run                               Die (um)     WNS (ps)   TNS (ps)    Cells
   ================================  ===========  =========  ==========  ======
   average RC, no repeaters          1185 x 162   -271.1     -19,593     27,070
   M6/M7 RC, stations and repeaters  1253 x 162   +0.2       0           26,383
   ================================  ===========  =========  ==========  ======

The strip grew by 68 um because the generator was widened (50 um) and the
top logic region holds its logic at 35% (18 um). The worst path is now in
the gain converter. The top was not judged at global route: a global route
of the placed top was stopped after 13 minutes without a result. Hold is
reported only, before any clock tree. The figures rest on the partitions'
views written from their placed databases with an ideal clock, and on the
SRAMs' typical-only timing, so they are estimates.
