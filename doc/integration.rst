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

Inside the strip rst_n passes a west stage and a middle stage. The third
stage is a register of its own for the top logic, one for u_gen, and one in
each station for its interpolator and itself. A station takes the middle
stage on the station reset lane, through the feedthroughs of the copies west
of it, within one cycle. Every level therefore enters and leaves reset three
edges after the pin.

scan_en selects shift mode and must be 0 in functional mode. It also drives
the test enable of every clock gate. It reaches u_interp1 to u_interp3 and
their stations on a lane of the bus band, through the feedthroughs of the
copies west of them and one buffer tree in each of their channels. The twelve
chains run between scan_in and scan_out on the west edge, and shift at up to
100 MHz. Their lengths will be known after scan insertion.

In functional mode the chip must hold every scan_in low, and must not sample
scan_out. Ten of the chains run through the partitions, and those of the
three eastern interpolators also hold the flops of their stations. Their scan
inputs and outputs run up to about 1,000 um from the west edge, through the
feedthroughs of the interpolators west of them, with a repeater in every
channel, and are timed in shift mode only. The functional constraints hold
scan_in at 0 and time no setup to scan_out.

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

``make handoff`` builds the views of every level from its final database into
build/handoff/LEVEL and reads them back with scripts/check_handoff.py. The
chip uses the views of tuba_sfg, whose GDS contains the partitions. The views
of tuba_gen and tuba_interp are needed only for a flat timing run or to
rebuild the strip.

Each level's views are listed below. LEVEL stands for the level's name.

.. table:: Hand-off views of each level

   ==========================  ========================================  ==========================
   File                        Content                                   Made by
   ==========================  ========================================  ==========================
   LEVEL.gds                   layout with the kit's cells               ``make gds-LEVEL``
   LEVEL.lef                   abstract, pins and blockages              ``make abstract-LEVEL``
   LEVEL_slow.lib              timing model, SS, func mode               ``make abstract-LEVEL``
   LEVEL_typical.lib           timing model, TT, func mode               ``make abstract-LEVEL``
   LEVEL_fast.lib              timing model, FF, func mode               ``make abstract-LEVEL``
   LEVEL.v                     final netlist, without fill and taps      ``make final-LEVEL``
   LEVEL_slow.spef             extracted parasitics                      ``make abstract-LEVEL``
   LEVEL_typical.spef          extracted parasitics                      ``make abstract-LEVEL``
   LEVEL_fast.spef             extracted parasitics                      ``make abstract-LEVEL``
   LEVEL.func.sdc              constraints of the functional mode        ``make abstract-LEVEL``
   LEVEL.shift.sdc             constraints of the scan shift mode        ``make abstract-LEVEL``
   ==========================  ========================================  ==========================

Each Liberty corner, SPEF corner and SDC mode is written in an OpenROAD
session of its own. The timing models are written from the functional
constraints without their driving cells, because write_timing_model would
add the clock driver's delay to every arc. The top's models are built on the
partitions' models of the same corner. No shift-mode timing model is
written. The SDC views are the constraints as the timer read them, with the
reference pins of the port delays resolved, so they need none of the
project's Tcl. The kit's extraction rules have one corner, so the three SPEF
views of a level hold the same extraction.

The views rest on the runs and inputs below. The hand-off folder was last
built whole by `make handoff` from the final databases of route-9 eco-3,
route-11 eco-3 and route-20 eco-3, with the flow at the commit that records
route-20 eco-3; the project's read-back check passed on it and failed on
each planted fault.

.. table:: Sources of the hand-off views

   ===========  ==============  ===============================================================
   Level        Final run       Views rest on
   ===========  ==============  ===============================================================
   tuba_gen     route-9 eco-3   typical-only SRAM models with a 10% derate (estimates)
   tuba_interp  route-11 eco-3  typical-only SRAM models with a 10% derate (estimates)
   tuba_sfg     route-20 eco-3  the partitions' models of route-9 eco-3 and route-11 eco-3
                                (estimates)
   ===========  ==============  ===============================================================

Every timing figure taken from a Liberty view at any corner is an estimate,
because every level contains the kit's SRAMs, whose only model is typical.
The partitions' views also read hold short at some inputs: tuba_gen's fast
view gives gcfg_data[20] a hold constraint of 24.7 ps, where its own routed
netlist and parasitics give 113.8 ps, and flat timing of route-20 eco-3
reads hold -20.9 ps at FF on that path while the views read it met. The
cause was not found. Hold at the partitions' inputs should be timed flat,
as the project's flat-timing script does.
The kit's SRAMs have no layout, so their cells are empty in every GDS. No
view carries power. The IR drop figures rest on the specification's macro
power (3 mW per 256x128 and 1 mW per 256x32) and are estimates. tuba_gen
and tuba_interp are signed off, and the strip is not. The open items stand
in signoff/pending.
