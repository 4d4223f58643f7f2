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
top registers around it. The pads are added until those registers come with
the partition's own, at the pin's arrival plus the midpoint of the
insertion delay in the partition's slow view. Where the top registers come
later, the partition's pin is padded instead.

::

    clock: tap region  1 pads,  3 pin pads, registers at 593.5 ps, u_gen/core_clk at 303.7 ps plus 286.3 ps inside
    clock: tap 0       4 pads,  0 pin pads, registers at 522.3 ps, u_interp0/core_clk at 266.4 ps plus 262.3 ps inside
    clock: tap 1       6 pads,  0 pin pads, registers at 650.1 ps, u_interp1/core_clk at 399.8 ps plus 262.3 ps inside
    clock: tap 2       6 pads,  0 pin pads, registers at 783.3 ps, u_interp2/core_clk at 532.9 ps plus 262.3 ps inside
    clock: tap 3       7 pads,  0 pin pads, registers at 918.8 ps, u_interp3/core_clk at 648.3 ps plus 262.3 ps inside

The taps are 134 ps apart. No register path joins two partitions, so the
taps need no balance among themselves, but two paths of the top cross taps
against the trunk. The underrun bits returned west from station 3 to the top
logic region in one hop and missed setup by 357 ps after the tree. They now
pass west one station a cycle. A scan chain whose halves were taken by
position turned back from station 3 to the gain converter in one link
(-238 ps), so each chain now takes every other flop of its slab outward and
the rest back.
