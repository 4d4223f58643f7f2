==============================================
Interpolator: supply drop under the bus band
==============================================

This run is sign-off's ir check alone on tuba_interp route-11 eco-3, the
partition's signed-off database, with the workload power of its whole run
(87.3 mW). It was made with signoff 1.6d on 2 cores (signoff run
signoff/tuba_interp.toml --only ir, 402 s).

1 Cause
=======

Without power.sources the check holds each of the partition's 46 VDD and 46
VSS pins on M5 at the supply over its whole length (0.26 to 149.60 um). In
the strip those pins are joined only by the V5 cuts where the top's M6
straps cross them, and the top has no M6 strap in the bus band. In the
partition's coordinates the band spans 81.54 to 131.22 um, because the top's
band lies at 90.18 to 139.86 um and the partitions stand at 8.64 um. The
last strap pair below the band is at 80.2 and 80.8 um and the first above
it at 136.2 and 136.8 um, so the cells under the band hang on 56 um of
0.12 um wide M5 (about 3.9 ohm per um). With the partition's current spread
evenly over its pins, a hand estimate gives about 27 mV at the middle of
that length.

2 Change
========

scripts/interp_feeds.tcl (make feeds) reads the top's floorplan database
and takes every M5 to M6 via of each supply net inside each tuba_interp
instance. It writes them as feed points in the partition's coordinates to
signoff/tuba_interp.feeds.toml, which the partition's configuration
includes. It stops when the four copies are fed differently or no copy is
found, and it was seen to stop on the partition's own database. On the
strip's floorplan of route-20 each net has 828 feed points, 18 straps over
46 pins.

3 Result
========

The drops read by the check are listed below.

.. table:: Static drop of tuba_interp route-11 eco-3

   ==========================  ================================  ================================
   Feed points                 VDD                               VSS
   ==========================  ================================  ================================
   Pins whole (whole run)      0.49%, 3.5 mV at clkbuf_sram_6    0.50%, 3.5 mV at clkbuf_sram_9
   Top's M6 crossings          3.10%, 21.7 mV at place2204       3.10%, 21.7 mV at _29549_
                               (128.6, 109.6 um)                 (126.0, 109.9 um)
   ==========================  ================================  ================================

The worst cells stand in the middle of the partition's width and of the
band. The partition misses its 1% share by a factor of three, and its drop
alone is above the 3% of the whole rail, so review finding R28 stays open
and the drop is listed in signoff/pending.

4 Not done
==========

No fix was tried. The top's analysis was not run again. In the strip's
whole run on route-20 eco-3 it gives each interpolator its current at one
node in the band (u_interp0 at 263.55, 119.61 um), at 1.36% to 1.41% on
both nets. The planned feedthrough pins lie in the band between two strap
pairs, where there is no feed point, so they do not clash with the feed
points. Their buffers will draw current where the drop is worst.
