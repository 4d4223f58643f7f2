===========================================
Clock trees, pin channels and track grids
===========================================

1 Partition trees
=================

The first trees were the tree builder's own, with the SRAM clock pins left
on the clock net. It gave the macros a tree of their own. In tuba_gen the
transpose banks were then clocked at 555 ps against flops at 260 to 300 ps,
and hold repair put 2,424 buffers in front of their inputs, which need 50 ps
of hold. The legalizer could not place them within 27 um:

::

    [INFO RSZ-0046] Found 1636 endpoints with hold violations.
    [ERROR DPL-0036] Detailed placement failed.
    [INFO DPL-0035]  u_transpose.u_queue.g_slot\[2\].word\[126\]$_DFF_P_

The SRAM clock pins are now taken off before the tree is built, and each
SRAM gets a BUFx4 at its clock pin. The buffer is fed from the net of the
nearest flop's branch at which the SRAM comes nearest 30 ps before the
median flop. The buffer's delay is first taken as 30 ps, then measured, and
the choice is made again. The hold repair may use the kit's delay cells,
which the platform bars from every other step.

Moving the clock gates deeper into the tree was tried in tuba_interp and
dropped. The element table's registers load from ungated input registers,
and a later clock on them doubled the hold buffers (2,864 against 1,411),
so the gates stay where the tree builder puts them.

.. table:: Partition trees at the tree stage (SS, placement parasitics)

   ===========  ==================  =============  =========  =========  ===========
   Level        SRAM clocks         Hold buffers   WNS (ps)   Hold (ps)  Run
   ===========  ==================  =============  =========  =========  ===========
   tuba_gen     stock macro tree    2,424          failed     failed     cts-1
   tuba_gen     buffer per SRAM     68             -17.9      -6.2       cts-4
   tuba_interp  stock macro tree    1,488          -120.0     -10.7      cts-1
   tuba_interp  buffer per SRAM     1,411          -3.8       -9.2       cts-3
   ===========  ==================  =============  =========  =========  ===========

The -120 ps of tuba_interp's first tree was scan_out[1], whose chain ended
at the east end of the die, 244 um from its pin. Chains now run out from the
scan ports and back, so both ends lie beside them.

2 The interpolator's bank row
=============================

The first global route of tuba_interp overflowed by 49,783 in 28 s of three
iterations, and the full run was stopped after 40 minutes without a result:

::

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2       533229     141933   26.62%      4 / 1 / 36305
    M4       523404     74990    14.33%      3 / 1 / 12480

Nearly all of it (14,978 of the 15,791 in the report's boxes) lay on edges of
no capacity inside the banks. The banks block M1 to M4, and the partition
routes only to M5, so nothing can run east or west over the bank row. The
placer had put bank 3's read registers in the channel of banks 8 and 9, and
repair had chained the write-data fan-out across the channels at the height
of the SRAM pins.

Three changes followed. Each pair's read registers are kept by a region in a
box just above the mouth of their pin channel, so the lane's merge of the
three slots of a bank lies above the bank row. Every net with loads in the
pin channels of several pairs gets one fixed BUFx4 per channel above its
mouth (136 nets, 788 buffers). The regions are dropped after global
placement, because the legalizer treats them as fences for repair buffers.

.. table:: tuba_interp global route, three iterations

   ======================================  ==========  =================
   Floorplan                               Overflow    Run
   ======================================  ==========  =================
   banks only                              49,783      groute probe 1
   read registers in their channels        44,262      groute probe 2
   plus fan-out per channel                44,732      groute probe 3
   plus channel cells grouped              32,628      groute probe 4
   ======================================  ==========  =================

Keeping every cell of the trial placement in its channel moved the lane's
merge gates into the channels, and the overflow stayed in the bank row. The
read registers above the channel mouths came next.

3 Track grids
=============

Detailed routing of tuba_gen stopped in its first iteration:

::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_crossfade.u_store.u_macro/rd_out[0]
    [ERROR DRT-0255] Maze Route cannot find path of net u_transpose.g_bank\[0\].u_bank.read_data\[112\]

The stores stood at y = 55.59 um, off the M4 track pitch of 48 nm, so no
track crossed their pins. Macro origins in both partitions now lie on the M4
grid. At the top the same held for the partitions' pins, so the partitions
now stand on a grid of 1.728 um in x and 8.64 um in y, the least common
multiple of the site, the rows and the M4 to M7 track pitches.

4 Top clock
===========

The tree builder's tree for the top, with the partitions as macro sinks,
reached the top's registers at 707 to 1,866 ps. The top now has a trunk of
BUFx12f from the clock pin, along the channel under the generator, to a tap
in the top logic region, then one tap in each channel. A tap drives its
partition's clock pin and, through a chain of BUFx4 pads, a tree over the
top registers around it.

Balancing each tap alone (cts-5's first form) held each partition with the
registers beside it, but the taps lay 134 ps apart along the trunk:

::

    clock: tap region  1 pads,  3 pin pads, registers at 593.5 ps, u_gen/core_clk at 303.7 ps plus 286.3 ps inside
    clock: tap 3       7 pads,  0 pin pads, registers at 918.8 ps, u_interp3/core_clk at 648.3 ps plus 262.3 ps inside

That left the port registers of the west and north edges 330 ps apart, and
two paths of the top ran against the trunk. The underrun bits returned west
from station 3 to the top logic region in one hop and missed setup by 357 ps.
They now pass west one station a cycle. A scan chain whose halves were taken
by position turned back from station 3 to the gain converter in one link
(-238 ps), so the top's chains now each take every other flop of the whole
strip outward and the rest back.

In its present form every tap is padded to the latest register of the strip,
the top's in front of their local trees and the partitions' in front of
their clock pins, and each clock gate's input is padded until its registers
come to the same goal:

::

    clock: tap region 13 pads, 16 pin pads, registers at 913.9 ps, u_gen/core_clk at 635.5 ps plus 286.3 ps inside
    clock: tap 0      18 pads, 14 pin pads, registers at 882.2 ps, u_interp0/core_clk at 662.1 ps plus 262.3 ps inside
    clock: tap 1      15 pads,  8 pin pads, registers at 898.5 ps, u_interp1/core_clk at 659.3 ps plus 262.3 ps inside
    clock: tap 2       9 pads,  1 pin pads, registers at 895.7 ps, u_interp2/core_clk at 630.2 ps plus 262.3 ps inside
    clock: tap 3       4 pads,  0 pin pads, registers at 919.9 ps, u_interp3/core_clk at 700.1 ps plus 262.3 ps inside
    clock: every register aimed at 916.6 ps, 19 gates padded

The pads are balanced at SS only. At FF the pad chains shrink more than the
local trees, and the gain converter's registers, which the floorplan splits
between the region's tap and tap 0, came 190 ps apart. Hold repair stopped
there because the same paths are short of setup:

::

    4_cts      wns   -80.6 ps  tns   -1861.7 ps  hold -126.2 ps  cells 29746
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    u_gain.u_rotator.stage_y[5][1] (tap 0, 484.0 ps at FF) -> stage_y[5][5] (region, 672.2 ps)

The next form assigns top registers to taps by unit instead of position,
keeping all of the top logic region on one tap, and balances the pads at
both corners. Until then the top's hold is a listed miss.

5 Results
=========

tuba_gen reached GDS. Its detailed route left 3 router markers after 64
rounds, and its extracted timing at the final stage reads +6.7 ps setup at SS
and -9.2 ps hold at FF, before any ECO (estimates, on the SRAMs'
typical-only views). tuba_interp was routed with 583 global-route overflow
left after 15 rounds, all of it at the mouths of pairs 2 and 3, and without
repair on global-route parasitics, which did not finish a pass in 20 minutes.
The top was carried to global route on the tree above, its first global
route to finish. It left 1,172 overflow (404 on M6), and the broadcast hop
that the placement estimate had put at +343 ps failed by 1,201.6 ps on
global-route parasitics:

::

    bus_repeater_312 (channel 0)           40.3
    bus_repeater_313 (channel 1, 254 um)  699.0
    bus_repeater_314 (channel 2, 254 um)  674.4
    station D (channel 3, 254 um wire)    418.4   slew 1,258.9 ps
    u_broadcast.tw_data[119] -> g_lane[3].u_station.tw_data[119]   slack -1201.6 ps

A 254 um hop on M6 was estimated at about 120 ps, so the router has not kept
the buses on M6 and M7 over the interpolators. The trunk's hops also read
152 to 223 ps against 134 ps. Holding the bus and trunk nets to M6 and M7
and judging the hop again at global route is the next step for review
finding R10. The whole sign-off run of tuba_gen is recorded in
signoff/pending and in the runs table.
