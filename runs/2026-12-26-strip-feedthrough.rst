===================================
Strip: feedthrough lanes at the top
===================================

These runs build the strip on an interpolator that carries a feedthrough
repeater for every lane, and judge the top at placement and global route.
The top's floorplan now reads each lane's M6 track from the partition's
feedthrough pins and puts one BUFx12f per lane in every channel that the
lane leaves, in the lane's row, a tie of its own for every tied feedthrough
input, and the station cells in their lanes' rows. Stations 1 to 3 head the
scan chains of the interpolator east of them, and two M6 supply pairs lie in
the band over each interpolator.

All runs used tuba_gen's views of route-9 eco-3 and an early abstract of
tuba_interp written by flow/lib/abstract.tcl from a tree database (4_cts),
so every figure here is an estimate. Setup is at SS and hold at FF.

1 Partition
===========

The partition's floorplan at the time placed one lane every third M6 track
from partition y 86.544 um. Twenty-one lanes then stood in the rows that the
band's supply pairs need (east 80 to 90 and 168 to 177), fourteen of them
under a strap, and the top's floorplan stops there:

::

    floorplan: band pairs at 111.257/111.873, 128.057/128.673 um, broken at 128 pins, 14 lanes under them
        lane east 82 at 110.928 um under the VSS strap from 110.985 to 111.529 um
    Error: floorplan.tcl, 711 floorplan: 14 lanes run under the band's supply straps

So the runs used partitions built from a copy of the partition's flow with
the pins moved, which are not the partition's own. Trial A skipped the strap
rows and took every second track (lanes 2 tracks apart from top y 100.43 to
133.39 um, up to three in a row). Trial B followed the corrected band plan
(specification, section 6.1): lanes from partition y 86.40 um to the band's
top edge, 2 or 3 tracks apart, never 2 twice in a row, and none in the strap
rows, so that a row holds two lanes at most.

2 Overflow over the interpolators
=================================

On both trials the global router overflowed on M6 over the interpolators,
and the hops that it could not fit ran over the closed M6 outside the band:

.. table:: First global route

   ===========  =========  ==========  ========  ===========================
   Run          Partition  Overflow    WNS (ps)  Note
   ===========  =========  ==========  ========  ===========================
   groute-22    trial A    2,297       -692.7    M6 2,291
   groute-23    trial B    2,926       -747.6    M6 2,298, M4 626
   groute-24    trial B    0           -785.2    M5 obstruction as blockages
   ===========  =========  ==========  ========  ===========================

The congestion reports give every band cell over an interpolator a capacity
of 4 (``capacity:4 usage:5``), where a 0.57 um cell holds 8.9 M6 tracks, and
in groute-23 no cell holds more than four lanes' pins. A small case shows
the cause: 150 nets across one copy of the abstract, in a 17 um band with M6
closed outside it. With the abstract as written, global routing counts
178,608 M6 resources and overflows 15,701 times. With its M5 obstruction
given instead as routing blockages of the same shapes in the top, it counts
240,620, every track, and routes with no overflow. The specification's
statement that global routing sees every track of the band does not hold
for the partition's abstract. groute-24 took the same step in a copy of the
top's floorplan (the LEF without its M5 obstruction, the same rectangles as
top blockages over each copy), which left M6 at 1,755,136 resources and no
overflow. The step is not in the flow, because sign-off's macros check
holds the layout to the partition's LEF as written.

3 Clock
=======

groute-23 and groute-24 still missed by some 750 ps before repair, through
the clock. The west tree takes every register west of the generator's east
edge, and 60 of them stood north of the generator (3 on route-20), so the
tree's head landed at y 150 um and every west port register hung on about
150 um of M7 over the generator:

::

     9   73.4   24.9   46.5  635.3 ^ clk_leaf_west/Y (BUFx12f_ASAP7_75t_L)
     1    0.7   41.2  343.1  978.5 ^ clk_pad_10/Y (BUFx4_ASAP7_75t_L)
              1261.3  419.8 1592.3 ^ u_ingress.beat_data[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The west tree now takes only the registers in the channel under the
generator (121), and the others join the region's trees. groute-25 is
groute-24 with that fix.

4 Results
=========

The figures below are from the runs' own reports. groute-25 has the M5
obstruction of the trial copy.

.. table:: Placement and global route

   =========================  ===========  ===========  ============  ============
   Figure                     route-20     groute-23    groute-25     Target
   =========================  ===========  ===========  ============  ============
   Placement WNS (ps)         +1.2         +0.3         +0.3          0
   Tree WNS / hold (ps)       -4.8/-12.5   -3.6/-68.2   +0.1/-15.1
   Overflow                   0            2,926        0             0
   Global route WNS (ps)      -31.4        stopped      -29.6         near 0
   Global route TNS (ps)      -360.2       stopped      -379.8
   Global route hold (ps)     -15.8        stopped      -13.7
   Repeaters by channel       211, 214,    224, 226,    224, 226,     224, 226,
                              213, 1       221, 4       221, 4        221, 4
   =========================  ===========  ===========  ============  ============

groute-25's worst paths are the reply registers' (u_reply.read_pointer[2] to
u_reply.rpl_data[31], -29.6 ps), as on route-20, and no bus path is among
them. scripts/hop_slew.tcl on groute-25, on a fresh global route with the
flow's settings, reads the broadcast path's items within the budget of the
specification (section 7.1):

::

    hop_slew 5_groute: 103 pins over the slew limit at SS, 0 of them half hop far ends (worst 0.0 ps) of 1939
        through paths: 651, worst 37.1 ps (u_interp0 west 5), 0 over 89 ps; 45 half hops untimed in the functional mode
        half hops driven by a repeater, with it: worst 65.5 ps (bus_hop_0_east_210 to u_interp0/ft_east_in[210]), 0 far ends over 94 ps
        half hops driven by a feedthrough, with it: worst 57.3 ps (scan_out[9] to bus_repeater_0_west_8/A), 0 far ends over 94 ps

These rest on global-route parasitics, with no coupling, where section 6.3
expects about 91 ps for a repeater and its half hop from routed ones. Of the
pins over the slew limit, six are the channel 0 repeaters of the scan
inputs, whose runs from the west pins the ECO stage repairs, as before. Four
are BUFx24 that repair put in the scan_en trees: the early abstract gives
each copy's scan_en pin about 3.3 pF, because the partition buffers that net
only at its own global route, after the tree database that the abstract
came from.

scripts/bus_plan.tcl on groute-25 counts every repeater and station register
as planned, finds no top cell or port inside a partition and every half hop
in the band and within its detour limit (longest bus_hop_1_east_18, 145 um
for 128 um), but fails because 186 of the 1,574 half hops and ties have
their M6 guide over a copy in a cell row other than their track's: 74 in the
next row, 41 within 2 um and 71 further, down to the free rows over the bank
row. The guides drop to the pin from M7 in the pin strip's cell, so the
router appears to avoid M6 in the cells that hold the partition's pins. On
the placed database the check passes. The nets from the broadcast register
to channel 0's repeaters, among them the two station nets that failed on
route-20 (tw_in_data[73] and [89]), now run to a repeater in their lane's
row, and at groute-25 all are within their limit by the check's previous
version, which still judged them. The check now leaves them to repair, with
the scan_en trees, whose nets its previous version failed (bus_scan_en_tree_1,
60 um for 13 um).

scripts/scan_shift.sh on the placed strip of trial A traced and flushed all
12 chains (chains 4 to 9 of 1,383 or 1,384 flops, the station's 106 or 107
at their head, chains 10 and 11 of 1,564 and 1,563).

5 Supply pairs in the band
==========================

The pairs stand at top y 111.257/111.873 and 128.057/128.673 um (partition
y 102.617/103.233 and 119.417/120.033 um), over each copy only. Fed at the
crossings that scripts/interp_feeds.tcl takes from groute-23's floorplan,
920 points a net, sign-off's ir check on tuba_interp route-11 eco-3 (signoff
run signoff/tuba_interp.toml --only ir, 460 s) reads:

::

    drop/VDD pass 0.77071 % (at most 1), 5.39 mV at clkbuf_sram_6 (99.279, 84.24)
    drop/VSS pass 0.82971 % (at most 1), 5.81 mV at clkbuf_sram_9 (144.423, 83.97)

against 3.10% on both nets without them. The worst cells now stand at the
bank row's top edge, below the lower pair.

6 Stage times
=============

The stage times of groute-25 at 4 threads were: synthesis 19 s, floorplan
47 s, global placement 87 s, placement 41 s, tree 1,173 s and global route
with its repair 730 s, of which the first global route took 40 s.

7 Not done
==========

The strip's early sign-off on its synthesized netlist then found the clock
gates of stations 1 to 3 unconstrained in both modes, because the
interpolators' through arcs carry no case value. The constraints now set
scan_en, and in the functional mode the scan inputs of chains 4 to 9, again
at each copy's ft_east_out[211] to [217], and the early run passes. The runs
above were made before that change.

No run used the partition's own feedthrough pins, because they clash with
the band's pairs. The overflow fix, the M5 obstruction as top blockages, was
made in a copy of the floorplan and is not in the flow. No run went past
global route, so the half hops' slew and delay were not extracted, and the
lanes' straight run along their tracks (section 6.1) is not met at global
route.
