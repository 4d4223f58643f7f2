===============================================
Generator placement: core width and long paths
===============================================

1 First placement
=================

The generator was placed in the planned 139 x 140 um core with the RTL as it
stood after its unit test (45,705 cells). The project's utilization script
and the placement report gave:

::

    utilization tuba_gen: 73.1% (cells 45705, 6788 um2; macros 7374 um2; core 19365 um2), target 54 +- 3
    utilization FAIL: 73.1% is outside 54 +- 3
    3_place    wns   -38.6 ps  tns   -2398.0 ps  hold  -11.7 ps  cells 53096

The core was sized for the planned 25,000 cells, and the RTL has nearly
twice as many. The failing endpoints were in four groups: the IFFT
butterflies of stages 4 and 6 (a control decode from the transpose store, a
negate, an add, two full-width saturation compares and a mux in one cycle),
the twiddle multipliers (Booth encoding, the partial-product tree and a final
add in one cycle), the crossfade's select of the old point ahead of its
multiplier, and a 32-bit increment in the sequencer reached from rst_n.

2 Fixes
=======

The core was widened to 189 um at the same height, which gives 54% for
cells and macros of 14,217 um2 (26,330 um2 of rows). The store row stays on
the north edge from the west, and the logic takes the band south of it and
the area east of the crossfade store.

In the RTL, the butterflies register their control flags from a position one
cycle early, negate through the adder's carry-in and saturate from the top
bits of the sum. The twiddle coefficients are stored in Booth code. The
crossfade registers the selected old point a cycle ahead. Every port of the
generator is identical on every cycle of the unit run (87,976 cycles,
four-state) to the RTL before. The sequencer's increment could not be taken
off the reset path, because synthesis merged the two precomputed increments
back behind the reset select.

3 Result
========

The table gives the placement figures before and after, at SS with 5% OCV,
27 ps setup uncertainty and an ideal clock.

.. table:: Generator placement

   =========================  =======  ===========  =========  ==========  =========
   Run                        Cells    Utilization  WNS (ps)   TNS (ps)    Endpoints
   =========================  =======  ===========  =========  ==========  =========
   139 x 140 um, first RTL    45,705   73.1%        -38.6      -2,398      180
   189 x 140 um, first RTL    46,226   54.0%        -24.2      -390.1      50
   189 x 140 um, fixed RTL    44,570   53.3%        -0.6       -0.6        1
   =========================  =======  ===========  =========  ==========  =========

The one endpoint left is the noise value entering the shaper's multiplier
(u_shaper.u_logamp_imaginary). The sequencer's path from rst_n closes after
placement repair but stays in the logic. Hold was reported only (-12 ps
before any hold repair). No clock tree was built.
