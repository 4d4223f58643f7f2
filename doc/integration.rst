============================
tuba-sfg integration notes
============================

1 Placement in the chip
=======================

tuba-sfg is a hard block of 1,253 x 162 um, placed once for each of the
four scintillating signal groups of the emulator ASIC. Its long side runs east
to west. The per-element convolver array abuts its north edge, and the
satellite signal generators abut its south edge. The scenario sequencer is
remote, beyond the west edge.

The pins of the strip are on two edges, as listed below. The south and east
edges carry no signal pins.

.. table:: Pin sides

   ==========  ===========================================  ======
   Edge        Ports                                        Pins
   ==========  ===========================================  ======
   West        core_clk, rst_n, scn_*, rpl_*, scan_*        127
   North       coef0_* to coef3_*, each above its instance  152
   South       none                                         0
   East        none                                         0
   ==========  ===========================================  ======

The coefficient stream of instance K leaves the north edge above u_interpK,
so the four streams are about 254 um apart, in order 0 to 3 from west to east.
A coefficient stream has no ready signal. The convolver array must take one
coefficient per cycle on each stream.

2 Port timing
=============

The strip is timed against the port environment below, in functional mode at
889 ps. Delays are referred to the mean arrival of core_clk at the strip's
registers, and the minimum delay is 0 for every port.

.. table:: Port environment

   ===========================  ===========  ==========  ==================  ======
   Ports                        Mode         Max delay   Driver              Load
   ===========================  ===========  ==========  ==================  ======
   west inputs and outputs      func         445 ps      BUFx2_ASAP7_75t_R   5 fF
   coef* outputs                func         355 ps      BUFx2_ASAP7_75t_R   3 fF
   all ports                    shift        3.0 ns      BUFx2_ASAP7_75t_R   5 fF
   ===========================  ===========  ==========  ==================  ======

The chip must therefore deliver each west input within 445 ps of the clock
edge and capture each west output with 445 ps of the period left outside the
strip. The convolvers must capture the coefficient streams with 355 ps
outside. Inside the strip, every port except clock, reset and scan is
registered next to its pin.

core_clk is the only clock. The strip's insertion delay from its clock pin to
its registers is given in its Liberty view. The chip's clock tree must use it
to deliver core_clk to the sequencer and the convolver array at the same
arrival as inside the strip.

3 Reset and scan
================

rst_n is synchronous to core_clk and active low. The strip has no reset
synchronizer, so the chip must supply rst_n already synchronized to core_clk.
It must be held low for at least 16 cycles. The strip has no other reset and
no reset of one partition alone. The sequencer should be reset with the strip,
because a packet that was partly sent when the reset came is lost.

scan_en selects shift mode and must be 0 in functional mode. It also drives
the test enable of every clock gate. The twelve chains run between scan_in
and scan_out on the west edge, and shift at up to 100 MHz. Their lengths will
be known after scan insertion.

4 Power
=======

The strip has one supply pair, VDD and VSS, and no power domains. Its signal
routing ends at M7, and M8 and M9 over the strip carry its power grid only.
The M9 straps are planned as the block's supply pins and are the feed points
of the strip, and the chip's grid must connect to them.

Static IR drop inside the strip is at most 3% per rail, measured from the M9
pins: 2% for the top level and 1% for each partition. The drop in the chip's
grid above the strip adds to this. The analysis assumes 3 mW for each of the
53 fakeram_256x128 and 1 mW for the fakeram7_256x32, 160 mW of macro power in
all, with the logic's power taken from the workload run. The power has not
been measured yet.

5 Hand-off views
================

The Makefile is to build the hand-off views of each level through the flow.
They are listed below, with the state of each at the time of writing. The
Liberty views and the SDC cover the func and shift modes.

.. table:: Hand-off views

   ===========  ===============================  ===============================
   View         Levels                           State
   ===========  ===============================  ===============================
   GDS          tuba_gen, tuba_interp, tuba_sfg  not built yet
   LEF          tuba_gen, tuba_interp, tuba_sfg  not built yet
   Liberty      tuba_gen, tuba_interp, tuba_sfg  not built yet
   Netlist      tuba_gen, tuba_interp, tuba_sfg  not built yet
   SPEF         tuba_gen, tuba_interp, tuba_sfg  not built yet
   SDC          tuba_gen, tuba_interp, tuba_sfg  written by hand, one per mode
   ===========  ===============================  ===============================

No level has been synthesized, placed or routed yet, and the Makefile does not
yet hold the rules that write the layout views, the Liberty views and the
netlists. The SDC of each level and mode is kept with the constraints. The
chip uses the views of tuba_sfg, whose GDS contains the partitions. The views
of tuba_gen and tuba_interp are needed only for a flat timing run or to
rebuild the strip.
