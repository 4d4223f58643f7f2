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
