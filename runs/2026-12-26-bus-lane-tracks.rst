==============================
Bus lanes off their M6 tracks
==============================

The bus plan check fails route-29 on 768 of its 1,574 half hops and ties,
which run over a copy on an M6 track that is not their lane's. Every other
part of the plan holds (every wire over the interpolators on M6 in the
band, every hop within its length limit). This record reads the routes,
tries two remedies and gives their figures. Both remedies were tried by
laying the lanes again on route-29's ECO database (5_eco.odb), not by a
new build: a script removes the wires of the 1,574 nets that reach a
feedthrough pin, adds the remedy's blockages, and runs the global router
incrementally and the detailed router (16 passes at most) before the check
reads the result.

1 Routes
========

A hop in channel 0 joins its repeater to the station logic beside it and
to the copy's feedthrough input. The router climbs to M6 beside the station
cells, on whichever track lies nearest their pins, and keeps that track
across the copy. It steps onto the lane's track just before the pin. On
the rerouted database of section 2, bus_hop_0_east_0 (lane track at
95.056 um) reads::

   M6 238.268 95.168 362.016 95.200      across u_interp0, 128 nm off
   via VIA67 362.000 95.184
   via VIA67 362.000 95.056              M7 jog 1.2 um before the pin
   M6 361.984 95.040 363.196 95.072      on the lane's track
   pin u_interp0/ft_east_in[0] 363.168 94.984 363.192 95.128

and bus_hop_0_east_1 (lane track at 95.248 um) runs on 95.440 um and steps
down by an M5 jog at x 363.372 um, inside the pin strip. Nothing in the
band makes one M6 track dearer than another, so the router has no reason
to change track in the channel.

2 Remedies
==========

.. table:: Half hops and ties off their track over a copy

   ==============================================  ===========  =======  ============
   Run                                             Off track    Markers  Wall time
   ==============================================  ===========  =======  ============
   route-29, as built                              768 of 1574  0        n/a
   M5 closed over each copy's band outside its     774 of 1574  0        61.6 min
   pin strip (0.1 um beside it), lanes rerouted                          (4 threads)
   M6 blocked over each copy on every band track   not read     16,467   stopped after
   without a lane (490 tracks, 1,960 blockages)                 after    29 min
                                                                pass 0   (6 threads)
   as above, with each copy's pin strip and 0.5    not read     16,151   stopped in
   um beside it left open (3,920 blockages)                     after    pass 1 after
                                                                pass 0   46 min
                                                                         (4 threads)
   ==============================================  ===========  =======  ============

The M5 closure does not help, because the router jogs on M7 instead, or on
M5 inside the pin strip. It was taken out of the strip's floorplan and the
specification.

The second trial blocked every M6 track of the band that carries no lane,
one wire wide, over each copy, so that a lane could cross a copy only on
its own track. Its first pass ended with 16,467 markers, where the M5
closure's had ended with 304 in its first 60%, and it was stopped. Those
blockages include the tracks 64 nm from each lane, 32 nm from its wire,
which is the likely cause, but the router writes its report only at its
end, so the markers were not read. A third trial would block only the
tracks at least 128 nm from every lane, which the off-track hops use. The
rerouting of the lanes without any remedy, which would show what the
reroute alone gives, was not finished.

3 The third remedy
==================

Blocking only the band tracks at least 128 nm from every lane, as section 2
proposed, would not reach the off-track hops. Of the band's 717 M6 tracks,
227 carry a lane and 409 of the other 490 lie within 128 nm of one, since
the lanes take mostly every other track or every third. Only 81 tracks a
copy would be blocked, and the hops of section 1 run on free tracks that
such blockages leave open: bus_hop_0_east_0 runs on 95.184 um, 128 nm from
its own lane but 64 nm from bus_hop_0_east_1's at 95.248 um.

The third trial kept the second's blockages but left each copy's pin strip
open, from 0.5 um west of its west pin column to 0.5 um east of its east
one, on the view that the second trial's markers lay where each lane drops
from M6 to its pin with a V5. It laid the same 1,574 nets again on
route-29's ECO database, with the detailed router at 4 threads. Its first
pass went through 450, 2,437, 4,347, 5,415 and 11,731 markers at 10% to
50% and ended with 16,151, against the second trial's 16,467 and the M5
closure's 304 in its first 60%. Its second pass stood at 16,006 and
14,858 markers at 10% and 20% when it was stopped, after 46 minutes. The
router had not written its report, so the markers were not read.

So the pin strip is not where most of the second trial's markers lie, and
what the M6 blockages beside the lanes break was not found. Of the three
remedies the best figure stays route-29's own, 768 of 1,574 half hops and
ties off their track, against 774 with the M5 closure. The first pass of
the third trial ran beside other runs, and its time is no measure of the
router's.

