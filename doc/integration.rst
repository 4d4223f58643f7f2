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
clock-to-output and through arcs stay nominal. The top's models are built on
the partitions' models of the same corner. No shift-mode timing model is
written. The SDC views are the constraints as the timer read them, with the
reference pins of the port delays resolved, so they need none of the
project's Tcl. The kit's extraction rules have one corner, so the three SPEF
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
view's arc: by up to 21.3 ps at SS, 14.6 ps at TT and 10.9 ps at FF in
tuba_gen, and by 17.6, 12.6 and 9.6 ps in tuba_interp. Hold at the
partitions' outputs read on the views is optimistic by up to that much, and
should be taken from flat timing, as the project's flat-timing script gives
it.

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
   through          late delay from an input to an output, at 3 fF               no
   ===============  ===========================================================  =======

The check fails on an arc that the view has and the netlist does not time,
on a netlist path that has no arc in the view, on an arc of another kind, on
a driven net without parasitics and on a session that does not finish.
Through arcs are taken from every input whose fan-out reaches an output, so
feedthroughs are compared pin by pin.

The tolerance is 2.0 ps either way. The constraints come from the same timer
on the same SPEF as the view writer's, and agree within 0.05 ps. The delay
arcs differ for two reasons that the model brings with it. The view's table
is read at 3 fF between its load points of 2.88 and 5.76 fF, and
write_timing_model leaves the partition's own output net, from the pin
buffer to the pin, out of the arc. Together they make the views up to 1.1 ps
short (tuba_gen gsmp_row[4] at SS). The tolerance covers that with a
margin and is a quarter of the hold uncertainty. An output driven over a
longer net inside the partition fails the check, because its view leaves
that net out. The views written before the writer read its SPEF back were up
to 178.1 ps off. ``make check-views-bad`` runs the check on tuba_gen's views
with one hold arc of the fast view 3.0 ps short, and passes only when the
check fails on that arc alone.

The table below is the check's result on the views that ``make handoff``
built from the final databases of route-9 eco-3 and route-11 eco-3
(build/scripts/check_views.log). Each row gives the arc of its port group
whose difference is largest, and differences under 0.05 ps are shown as
0.0. The figures rest on the typical-only SRAM models and are estimates,
while the differences compare like with like.

.. table:: View timing check on route-9 eco-3 and route-11 eco-3 (ps)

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
   tuba_gen     gsmp_col      SS      clock-to-output      378.6      378.9        -0.2
   tuba_gen     gsmp_col      TT      clock-to-output      283.5      283.7        -0.2
   tuba_gen     gsmp_col      FF      clock-to-output      209.5      209.6        -0.2
   tuba_gen     gsmp_last     SS      clock-to-output      333.2      333.5        -0.2
   tuba_gen     gsmp_last     TT      clock-to-output      253.1      253.3        -0.2
   tuba_gen     gsmp_last     FF      clock-to-output      209.2      209.4        -0.2
   tuba_gen     gsmp_logamp   SS      clock-to-output      311.9      312.1        -0.2
   tuba_gen     gsmp_logamp   TT      clock-to-output      240.3      240.5        -0.2
   tuba_gen     gsmp_logamp   FF      clock-to-output      201.1      201.3        -0.2
   tuba_gen     gsmp_phase    SS      clock-to-output      318.4      318.6        -0.3
   tuba_gen     gsmp_phase    TT      clock-to-output      244.8      245.1        -0.2
   tuba_gen     gsmp_phase    FF      clock-to-output      205.2      205.4        -0.2
   tuba_gen     gsmp_row      SS      clock-to-output      330.5      331.6        -1.1
   tuba_gen     gsmp_row      TT      clock-to-output      251.5      252.3        -0.8
   tuba_gen     gsmp_row      FF      clock-to-output      208.0      208.6        -0.7
   tuba_gen     gsmp_valid    SS      clock-to-output      323.6      324.5        -0.9
   tuba_gen     gsmp_valid    TT      clock-to-output      247.1      247.8        -0.7
   tuba_gen     gsmp_valid    FF      clock-to-output      204.9      205.4        -0.5
   tuba_gen     rst_n         SS      hold                 139.5      139.5         0.0
   tuba_gen     rst_n         TT      hold                 113.1      113.1         0.0
   tuba_gen     rst_n         FF      hold                 109.2      109.2         0.0
   tuba_gen     scan_in       SS      hold                  84.0       84.0         0.0
   tuba_gen     scan_in       TT      hold                  87.7       87.7         0.0
   tuba_gen     scan_in       FF      hold                  94.3       94.3         0.0
   tuba_gen     scan_out      SS      clock-to-output      388.9      389.1        -0.3
   tuba_gen     scan_out      TT      clock-to-output      293.7      293.9        -0.2
   tuba_gen     scan_out      FF      clock-to-output      241.4      241.6        -0.2
   tuba_interp  coef_elem     SS      clock-to-output      307.5      307.8        -0.3
   tuba_interp  coef_elem     TT      clock-to-output      231.4      231.6        -0.2
   tuba_interp  coef_elem     FF      clock-to-output      187.3      187.5        -0.2
   tuba_interp  coef_i        SS      clock-to-output      323.1      323.4        -0.3
   tuba_interp  coef_i        TT      clock-to-output      244.9      245.2        -0.3
   tuba_interp  coef_i        FF      clock-to-output      200.7      200.9        -0.2
   tuba_interp  coef_q        SS      clock-to-output      300.6      300.9        -0.4
   tuba_interp  coef_q        TT      clock-to-output      224.0      224.3        -0.3
   tuba_interp  coef_q        FF      clock-to-output      181.0      181.2        -0.3
   tuba_interp  coef_valid    SS      clock-to-output      329.4      329.7        -0.3
   tuba_interp  coef_valid    TT      clock-to-output      246.4      246.6        -0.2
   tuba_interp  coef_valid    FF      clock-to-output      197.5      197.7        -0.2
   tuba_interp  dr_col        SS      hold                  87.1       87.1         0.0
   tuba_interp  dr_col        TT      hold                 100.2      100.2         0.0
   tuba_interp  dr_col        FF      hold                  95.9       95.9         0.0
   tuba_interp  dr_newest     SS      hold                  69.7       69.7         0.0
   tuba_interp  dr_newest     TT      hold                  76.6       76.6         0.0
   tuba_interp  dr_newest     FF      hold                  95.6       95.6         0.0
   tuba_interp  dr_row        SS      hold                  91.5       91.5         0.0
   tuba_interp  dr_row        TT      hold                  89.8       89.8         0.0
   tuba_interp  dr_row        FF      hold                  80.4       80.4         0.0
   tuba_interp  dr_valid      SS      hold                 103.1      103.1         0.0
   tuba_interp  dr_valid      TT      hold                  97.4       97.4         0.0
   tuba_interp  dr_valid      FF      hold                  98.7       98.7         0.0
   tuba_interp  icfg_col      SS      hold                 112.4      112.4         0.0
   tuba_interp  icfg_col      TT      hold                 105.8      105.8         0.0
   tuba_interp  icfg_col      FF      hold                  84.5       84.5         0.0
   tuba_interp  icfg_elem     SS      hold                  97.9       97.9         0.0
   tuba_interp  icfg_elem     TT      hold                 101.8      101.8         0.0
   tuba_interp  icfg_elem     FF      hold                  99.9       99.9         0.0
   tuba_interp  icfg_inst     SS      hold                 105.3      105.3         0.0
   tuba_interp  icfg_inst     TT      hold                 102.7      102.7         0.0
   tuba_interp  icfg_inst     FF      hold                 103.2      103.2         0.0
   tuba_interp  icfg_row      SS      hold                 112.0      112.0         0.0
   tuba_interp  icfg_row      TT      hold                  85.1       85.1         0.0
   tuba_interp  icfg_row      FF      hold                  92.5       92.5         0.0
   tuba_interp  icfg_valid    SS      hold                  90.1       90.1         0.0
   tuba_interp  icfg_valid    TT      hold                  88.5       88.5         0.0
   tuba_interp  icfg_valid    FF      hold                  87.8       87.8         0.0
   tuba_interp  inst_id       SS      hold                 103.4      103.4         0.0
   tuba_interp  inst_id       TT      hold                  97.4       97.4         0.0
   tuba_interp  inst_id       FF      hold                  98.6       98.6         0.0
   tuba_interp  ist_underrun  SS      clock-to-output      341.3      342.2        -0.9
   tuba_interp  ist_underrun  TT      clock-to-output      258.5      259.1        -0.7
   tuba_interp  ist_underrun  FF      clock-to-output      211.4      211.9        -0.5
   tuba_interp  rst_n         SS      hold                  43.4       43.4         0.0
   tuba_interp  rst_n         TT      hold                  66.6       66.6         0.0
   tuba_interp  rst_n         FF      hold                  70.5       70.5         0.0
   tuba_interp  scan_in       SS      hold                 121.1      121.1         0.0
   tuba_interp  scan_in       TT      hold                 108.3      108.3         0.0
   tuba_interp  scan_in       FF      hold                  93.8       93.8         0.0
   tuba_interp  scan_out      SS      clock-to-output      345.9      346.7        -0.7
   tuba_interp  scan_out      TT      clock-to-output      263.2      263.7        -0.5
   tuba_interp  scan_out      FF      clock-to-output      216.1      216.5        -0.4
   tuba_interp  tw_addr       SS      hold                 126.1      126.1         0.0
   tuba_interp  tw_addr       TT      hold                 100.5      100.5         0.0
   tuba_interp  tw_addr       FF      hold                 105.2      105.2         0.0
   tuba_interp  tw_bank       SS      hold                  46.4       46.4         0.0
   tuba_interp  tw_bank       TT      hold                  54.4       54.4         0.0
   tuba_interp  tw_bank       FF      hold                  59.1       59.1         0.0
   tuba_interp  tw_data       SS      hold                  96.5       96.5         0.0
   tuba_interp  tw_data       TT      hold                  96.2       96.2         0.0
   tuba_interp  tw_data       FF      hold                 100.3      100.3         0.0
   tuba_interp  tw_slot       SS      hold                 147.9      147.9         0.0
   tuba_interp  tw_slot       TT      hold                 100.2      100.2         0.0
   tuba_interp  tw_slot       FF      hold                  98.9       98.9         0.0
   tuba_interp  tw_valid      SS      hold                 131.1      131.1         0.0
   tuba_interp  tw_valid      TT      hold                  95.6       95.6         0.0
   tuba_interp  tw_valid      FF      hold                  85.2       85.2         0.0
   ===========  ============  ======  ===============  =========  =========  ==========

