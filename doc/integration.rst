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
session of its own. A timing model is timed with the routed clock tree
propagated, on the SPEF view of its own corner, which the session extracts,
writes and reads back after the constraints. The functional constraints are
read without their driving cells, because write_timing_model would add the
clock driver's delay to every arc. write_timing_model also leaves the
constraints' derates out. A top derates a model's delay arcs as it derates
its own cells, but none of its check arcs, so every setup and hold
constraint is written again as the derated timer reads it, and the
clock-to-output and through arcs stay nominal. write_timing_model times a
delay arc to the output of the pin's driver into a lumped load, which leaves
the partition's own net from that driver to the pin out of the arc and out
of its transition. Every delay and transition table of an output is
therefore timed again on the netlist and the SPEF view, nominal, at each of
the table's load points less the pin's own capacitance, because a top adds
that capacitance to its load before it reads the table. The timer keeps a
net's parasitics reduced for the load that it first timed the net with, so
the session reads the SPEF again for each load point. The top's models are
built on the partitions' models of the same corner. No shift-mode timing
model is written. The SDC views are the constraints as the timer read them,
with the reference pins of the port delays resolved, so they need none of
the project's Tcl. The kit's extraction rules have one corner, so the three SPEF
views of a level hold the same extraction.

The views rest on the runs and inputs below. The hand-off folder was last
built whole by `make handoff` from the final databases of route-9 eco-3,
route-11 eco-3 and route-20 eco-3, with the view writer that the hand-off
view timing record in runs/ describes. The read-back check passed on it and
failed on each planted fault, and the view timing check of section 5.1
passed on it and failed on its planted view.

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
A timing model holds one delay for each arc, the late one. The kit gives
every cell input a capacitance range, and an early path is timed on the low
end of it, so a partition's early clock-to-output is shorter than its
view's arc: on the views of route-10 eco and route-15 eco by up to
21.5 ps at SS, 14.7 ps at TT and 11.0 ps at FF in tuba_gen, and by 17.8,
13.3 and 10.8 ps in tuba_interp. Hold at the partitions' outputs read on
the views is optimistic by up to that much, and should be taken from flat
timing, as the project's flat-timing script gives it.

The kit's SRAMs have no layout, so their cells are empty in every GDS. No
view carries power. The IR drop figures rest on the specification's macro
power (3 mW per 256x128 and 1 mW per 256x32) and are estimates. tuba_gen
and tuba_interp are signed off, and the strip is not. The open items stand
in signoff/pending.

5.1 View timing check
---------------------

``make handoff`` also holds each partition's Liberty views to its own netlist
and SPEF in the hand-off folder (``make check-views``). For each corner,
scripts/view_timing.tcl times the netlist in sta on that corner's SPEF, under
the partition's functional constraints read as the view writer reads them,
and scripts/check_views.py compares the result with the view's arcs. The
figures compared are listed below.

.. table:: Figures of the view timing check

   ===============  ===========================================================  =======
   Arc              Netlist figure                                               Derated
   ===============  ===========================================================  =======
   setup            data delay from the input to a register, less the            yes
                    register's capture clock latency, plus its setup time,
                    largest over the registers
   hold             capture clock latency less the data delay, plus the hold     yes
                    time, largest over the registers
   clock-to-output  late arrival at the output from the clock pin, at the        no
                    constraints' load of 3 fF
   through          late delay from an input to an output, at the constraints'   no
                    load (38 fF at a feedthrough output)
   ===============  ===========================================================  =======

A view's delay table is read at the netlist's load plus the pin's own
capacitance in the view, as a top reads it.

The check fails on an arc that the view has and the netlist does not time,
on a netlist path that has no arc in the view, on an arc of another kind, on
a driven net without parasitics and on a session that does not finish.
Through arcs are taken from every input whose fan-out reaches an output, so
feedthroughs are compared pin by pin.

The tolerance is 2.0 ps either way and is a quarter of the hold
uncertainty. The constraints come from the same timer on the same SPEF as
the view writer's, and agree within 0.05 ps. The delay tables are timed on
the same netlist and SPEF at their own load points, so a delay arc differs
from the netlist only where the check reads the table between two points.
The largest such difference is -0.7 ps (tuba_interp ft_east_out[163], fall,
TT). The timer's delay through that lane's repeater steps by 0.8 ps where
the total load crosses 23.04 fF, a load point of the BUFx12f's own table,
and the view's line from 23.04 to 46.08 fF passes under the step. Views
written before the delay tables were timed again left the output net out of
every delay arc and were read at the external load alone. Those views were
up to 1.1 ps short on route-9 eco-3 and route-11 eco-3 and up to 2.7 ps
short at the feedthrough outputs of route-15 eco, where the check failed.
The views written before the writer read its SPEF back were up to 178.1 ps
off. ``make check-views-bad`` runs the check on tuba_gen's views with one
hold arc of the fast view 3.0 ps short, and passes only when the
check fails on that arc alone.

The table below is the check's result on the views of route-10 eco and
route-15 eco, written by the view writer of section 5 from those final
databases in a build folder of its own, as the feedthrough view arcs record
in runs/ describes (build/scripts/check_views.log). Each row gives the arc of
its port group whose difference is largest, and differences under 0.05 ps
are shown as 0.0. The figures rest on the typical-only SRAM models and are
estimates, while the differences compare like with like.

.. table:: View timing check on route-10 eco and route-15 eco (ps)

   ===========  ============  ======  ===============  =========  =========  ==========
   Level        Port group    Corner  Arc                   View    Netlist  Difference
   ===========  ============  ======  ===============  =========  =========  ==========
   tuba_gen     gcfg_addr     SS      hold                 128.6      128.6         0.0
   tuba_gen     gcfg_addr     TT      hold                 101.1      101.1         0.0
   tuba_gen     gcfg_addr     FF      hold                 108.3      108.3         0.0
   tuba_gen     gcfg_data     SS      hold                 104.6      104.6         0.0
   tuba_gen     gcfg_data     TT      hold                 113.3      113.3         0.0
   tuba_gen     gcfg_data     FF      hold                  96.9       96.9         0.0
   tuba_gen     gcfg_valid    SS      hold                  54.1       54.1         0.0
   tuba_gen     gcfg_valid    TT      hold                  63.7       63.7         0.0
   tuba_gen     gcfg_valid    FF      hold                  70.0       70.0         0.0
   tuba_gen     gen_go        SS      hold                  45.8       45.8         0.0
   tuba_gen     gen_go        TT      hold                  55.5       55.5         0.0
   tuba_gen     gen_go        FF      hold                  63.1       63.1         0.0
   tuba_gen     gsmp_col      SS      clock-to-output      332.8      332.8         0.0
   tuba_gen     gsmp_col      TT      clock-to-output      248.5      248.5         0.0
   tuba_gen     gsmp_col      FF      clock-to-output      210.0      210.0         0.0
   tuba_gen     gsmp_last     SS      clock-to-output      332.7      332.7         0.0
   tuba_gen     gsmp_last     TT      clock-to-output      253.4      253.5         0.0
   tuba_gen     gsmp_last     FF      clock-to-output      209.7      209.8         0.0
   tuba_gen     gsmp_logamp   SS      clock-to-output      314.2      314.2         0.0
   tuba_gen     gsmp_logamp   TT      clock-to-output      242.6      242.6         0.0
   tuba_gen     gsmp_logamp   FF      clock-to-output      203.3      203.3         0.0
   tuba_gen     gsmp_phase    SS      clock-to-output      317.8      317.8         0.0
   tuba_gen     gsmp_phase    TT      clock-to-output      245.3      245.4         0.0
   tuba_gen     gsmp_phase    FF      clock-to-output      205.4      205.5         0.0
   tuba_gen     gsmp_row      SS      clock-to-output      329.8      329.9         0.0
   tuba_gen     gsmp_row      TT      clock-to-output      252.3      252.3         0.0
   tuba_gen     gsmp_row      FF      clock-to-output      212.6      212.7         0.0
   tuba_gen     gsmp_valid    SS      clock-to-output      323.3      323.3         0.0
   tuba_gen     gsmp_valid    TT      clock-to-output      248.0      248.1         0.0
   tuba_gen     gsmp_valid    FF      clock-to-output      206.2      206.2         0.0
   tuba_gen     rst_n         SS      hold                 139.5      139.5         0.0
   tuba_gen     rst_n         TT      hold                 113.1      113.1         0.0
   tuba_gen     rst_n         FF      hold                 109.2      109.2         0.0
   tuba_gen     scan_in       SS      hold                  84.0       84.0         0.0
   tuba_gen     scan_in       TT      hold                  87.7       87.7         0.0
   tuba_gen     scan_in       FF      hold                  94.3       94.3         0.0
   tuba_gen     scan_out      SS      clock-to-output      386.1      386.2         0.0
   tuba_gen     scan_out      TT      clock-to-output      294.8      294.8         0.0
   tuba_gen     scan_out      FF      clock-to-output      243.7      243.7         0.0
   tuba_interp  coef_elem     SS      clock-to-output      307.7      307.8         0.0
   tuba_interp  coef_elem     TT      clock-to-output      232.2      232.2         0.0
   tuba_interp  coef_elem     FF      clock-to-output      189.4      189.4         0.0
   tuba_interp  coef_i        SS      clock-to-output      321.7      321.7         0.0
   tuba_interp  coef_i        TT      clock-to-output      244.2      244.2         0.0
   tuba_interp  coef_i        FF      clock-to-output      200.1      200.1         0.0
   tuba_interp  coef_q        SS      clock-to-output      339.4      339.4         0.0
   tuba_interp  coef_q        TT      clock-to-output      231.8      231.8         0.0
   tuba_interp  coef_q        FF      clock-to-output      190.2      190.2         0.0
   tuba_interp  coef_valid    SS      clock-to-output      331.8      331.8         0.0
   tuba_interp  coef_valid    TT      clock-to-output      252.9      252.9         0.0
   tuba_interp  coef_valid    FF      clock-to-output      208.8      208.8         0.0
   tuba_interp  dr_col        SS      hold                  77.0       77.0         0.0
   tuba_interp  dr_col        TT      hold                  85.2       85.2         0.0
   tuba_interp  dr_col        FF      hold                 109.5      109.5         0.0
   tuba_interp  dr_newest     SS      hold                  98.4       98.4         0.0
   tuba_interp  dr_newest     TT      hold                  91.2       91.2         0.0
   tuba_interp  dr_newest     FF      hold                  89.3       89.3         0.0
   tuba_interp  dr_row        SS      hold                  97.1       97.1         0.0
   tuba_interp  dr_row        TT      hold                 110.7      110.7         0.0
   tuba_interp  dr_row        FF      hold                 105.7      105.7         0.0
   tuba_interp  dr_valid      SS      hold                  77.7       77.7         0.0
   tuba_interp  dr_valid      TT      hold                  85.9       85.9         0.0
   tuba_interp  dr_valid      FF      hold                  84.5       84.5         0.0
   tuba_interp  ft_east_out   SS      through               26.8       27.4        -0.6
   tuba_interp  ft_east_out   TT      through               19.4       20.1        -0.7
   tuba_interp  ft_east_out   FF      through               15.6       16.2        -0.6
   tuba_interp  ft_west_out   SS      through               26.9       26.8        +0.2
   tuba_interp  ft_west_out   TT      through               20.0       19.8        +0.2
   tuba_interp  ft_west_out   FF      through               15.9       15.7        +0.2
   tuba_interp  icfg_col      SS      hold                 126.7      126.7         0.0
   tuba_interp  icfg_col      TT      hold                 106.1      106.1         0.0
   tuba_interp  icfg_col      FF      hold                 101.2      101.2         0.0
   tuba_interp  icfg_elem     SS      hold                 127.0      127.0         0.0
   tuba_interp  icfg_elem     TT      hold                 119.9      119.9         0.0
   tuba_interp  icfg_elem     FF      hold                 119.7      119.7         0.0
   tuba_interp  icfg_inst     SS      hold                 130.8      130.8         0.0
   tuba_interp  icfg_inst     TT      hold                 121.4      121.4         0.0
   tuba_interp  icfg_inst     FF      hold                 114.8      114.8         0.0
   tuba_interp  icfg_row      SS      hold                 129.3      129.3         0.0
   tuba_interp  icfg_row      TT      hold                 119.5      119.5         0.0
   tuba_interp  icfg_row      FF      hold                 114.8      114.8         0.0
   tuba_interp  icfg_valid    SS      hold                 101.4      101.4         0.0
   tuba_interp  icfg_valid    TT      hold                  99.8       99.8         0.0
   tuba_interp  icfg_valid    FF      hold                 102.5      102.5         0.0
   tuba_interp  inst_id       SS      hold                 110.7      110.7         0.0
   tuba_interp  inst_id       TT      hold                 107.3      107.3         0.0
   tuba_interp  inst_id       FF      hold                 108.5      108.5         0.0
   tuba_interp  ist_underrun  SS      clock-to-output      353.5      353.5         0.0
   tuba_interp  ist_underrun  TT      clock-to-output      273.2      273.3         0.0
   tuba_interp  ist_underrun  FF      clock-to-output      228.1      228.1         0.0
   tuba_interp  rst_n         SS      hold                  52.8       52.8         0.0
   tuba_interp  rst_n         TT      hold                  73.0       73.0         0.0
   tuba_interp  rst_n         FF      hold                  83.3       83.3         0.0
   tuba_interp  scan_in       SS      hold                  84.3       84.3         0.0
   tuba_interp  scan_in       TT      hold                  80.6       80.6         0.0
   tuba_interp  scan_in       FF      hold                  79.6       79.6         0.0
   tuba_interp  scan_out      SS      clock-to-output      369.1      369.1         0.0
   tuba_interp  scan_out      TT      clock-to-output      279.7      279.7         0.0
   tuba_interp  scan_out      FF      clock-to-output      228.5      228.5         0.0
   tuba_interp  tw_addr       SS      hold                 112.3      112.3         0.0
   tuba_interp  tw_addr       TT      hold                 111.8      111.8         0.0
   tuba_interp  tw_addr       FF      hold                 103.9      103.9         0.0
   tuba_interp  tw_bank       SS      hold                  74.2       74.2         0.0
   tuba_interp  tw_bank       TT      hold                  70.0       70.0         0.0
   tuba_interp  tw_bank       FF      hold                  70.9       70.9         0.0
   tuba_interp  tw_data       SS      hold                 126.3      126.3         0.0
   tuba_interp  tw_data       TT      hold                 111.8      111.8         0.0
   tuba_interp  tw_data       FF      hold                  90.1       90.1         0.0
   tuba_interp  tw_slot       SS      hold                  85.4       85.4         0.0
   tuba_interp  tw_slot       TT      hold                  76.3       76.3         0.0
   tuba_interp  tw_slot       FF      hold                  78.3       78.3         0.0
   tuba_interp  tw_valid      SS      hold                  62.7       62.7         0.0
   tuba_interp  tw_valid      TT      hold                  66.3       66.3         0.0
   tuba_interp  tw_valid      FF      hold                  69.5       69.5         0.0
   ===========  ============  ======  ===============  =========  =========  ==========

