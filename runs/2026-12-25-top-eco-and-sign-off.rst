===================================================
Top through the ECO stage and sign-off, late select
===================================================

1 route-16 through the ECO stage
================================

route-16 (the first detailed route on the band floorplan, 69 markers) was
taken through the ECO stage on 6 threads, with tuba_gen's route-9 views and
tuba_interp's route-11 eco-3 views. The first attempt stopped in the timer
with an assertion: the loop that puts a buffer in front of each endpoint
still under the hold margin read its second path after the first buffer had
gone in, and the path pointed into the old timing graph. The endpoints are
now gathered as pin objects before any buffer goes in. Scan enable pins are
left out of that loop, because both modes hold scan_en by case analysis and
a scan enable pin is timed only while the flow frees scan_en for repair.

With that, the stage swapped 161 cells (setup -38.2 to -31.8 ps by the
stage's extraction), repair_design added 21 buffers, hold repair added 3
buffers and took hold from -22.0 ps to the scan enable pins' -14.4 ps, and
533 nets were laid again, 24 of them for router markers. The router took
the markers from 69 to 4 in about 70 minutes. The 4 left are M3 spacing
between three station-0 nets and the M3 pads of the supply via stacks at
x 239.2 to 240.8 um.

2 Sign-off of route-16 after the ECO stage
==========================================

Every check but drc and the function checks was run on route-16's final
database (signoff --only, 4 cores, 18 minutes). placement, size, structure,
grid, crossings, parasitics, corners, macros, constrained, exceptions, sdc,
power and rtl passed. lvs, ir and clocks failed only because their pending
rows had nothing left under them:

.. table:: route-16 after the ECO stage, sign-off figures

   ================  ============================================================
   Check             Figure
   ================  ============================================================
   ir                1.74% (12.2 mV), against 2%
   lvs               pass (the kit has no LVS deck: metal and vias traced to the
                     cells' pins)
   clocks            pass; port skew 36.6 ps against 44.45 ps, latency 659 ps,
                     skew 89.9 ps
   slack             setup -51.4 ps at SS, rpl_ready to u_reply.count[3], 46
                     endpoints; hold in shift mode -140.3 ps at SS from
                     scan_in[10] to the first flop of chain 10
   electrical        slew over 320 ps on 271 pins at SS (3.56 ns on two buffers
                     left at scan_out[11:10], up to 0.99 ns on scan_in[9:4], 0.50
                     ns at the far ends of the hops); 154 fF on scan_in[8];
                     port_buffers: 164 ports meet logic with no buffer
   routing           4 markers, as above
   ================  ============================================================

The clock arrivals at SS by the flow's extraction of route-16 (midpoints of
early and late, scripts/clock_arrivals.tcl on the stage's SPEF):

::

    taps        475.8 to 526.3 ps, skew 50.5 ps
    ports       750.6 ps  366 registers, 726.2 to 760.1
    region      726.8 ps  2546 registers
    station_0   764.0 ps ... station_3 704.4 ps
    u_interp0   764.2 ps ... u_interp3 703.9 ps

The H-tree's taps differ by 50 ps from west to east once routed, against a
few picoseconds at placement; this is the routing of the tree's wires on M4
and of its risers on mixed layers (review findings R20 and R21). The port
registers stay within 30 ps of the mean of all registers.

3 Changes for route-17
======================

- Reply queue (top logic description, section 2.2). rpl_ready reached the
  count through eight gates after its wire across the generator. Each
  register that it reaches (count, read pointer, rpl_valid, rpl_data) now
  takes one of two next values formed from registers alone, and rpl_ready
  only selects between them in a kept module, sfg_late_select. Synthesis
  maps the select as an AND2 and an AO21 in front of each register. The top
  unit test and the strip bench, mutants and coverage pass on it (signoff
  --only lock,design,bench,mutants,coverage).
- West pins. The first VSS strap on M5 stood 0.04 um east of the pins'
  ends, and its via stacks put an M4 pad on every VSS rail, so that a pin on
  the track next to a rail had no room to turn (the 8 west-pin markers of
  route-16). Below the generator the strap and its stacks are taken out (50
  shapes); the next VSS strap, 1.35 um east, feeds those rails.
- ECO stage: the endpoint fix of section 1; two more router passes over
  what the first leaves, each laying again the marked nets and the nets of
  every cell within half a micron of a marker (bus hops and clock nets
  excepted); and a level file, flow/tuba_sfg/eco_settings.tcl, with which
  the top takes out the two buffers left at scan_out[11:10], frees scan_in
  from its case analysis for repair (setup from scan_in is left to the
  shift mode) and puts a buffer at each port that meets neither a buffer
  nor a delay cell (scan_in[11:0]).

The partitions' ECO stage reads flow/lib/eco_repair.tcl too. In both of
their final runs the endpoint loop found no endpoint under the margin ("0
hold buffers in front of endpoints") and the router left no marker, and
neither has a settings file, so the changed stage does what it did; their
stage stamps were rewritten for it rather than rerunning them.

4 groute-17 and route-17
========================

The top was rebuilt from synthesis with these changes on the final partition
views (tuba_gen route-9 eco-3, tuba_interp route-11 eco-3), on 8 threads.

.. table:: Top runs on the late select

   ==========  =====================================  =========  ==========  ========  ========  =======
   Run         Stage                                  Setup      TNS (ps)    Hold      Overflow  Markers
   ==========  =====================================  =========  ==========  ========  ========  =======
   groute-17   after repair at global route           -67.0      -2,135      -7.7      0         n/a
   route-17    the ECO stage's extraction             -33.9      -612        -19.2     0         3
   route-17    after the ECO stage's threshold        -6.1       -14         -19.0     n/a       n/a
               swaps
   route-17    final stage's extraction               -13.9      -35         -29.2     n/a       0
   ==========  =====================================  =========  ==========  ========  ========  =======

In groute-17 the 5 worst endpoints are rpl_ready to the reply registers, but
the path is now the input buffer, the wire across the generator (148.5 ps on
one BUFx6f), a BUFx16f, the select's AND2 and AO21:

::

    445.0  1342.2 v input external delay (reference u_status.segment_period[16], clock at 897.2)
    148.5  1549.2 v rebuffer6107/Y (BUFx6f_ASAP7_75t_SL)   wire across the generator
     80.0  1657.5 v _27080_/Y (AND2x2_ASAP7_75t_SL)         wire to the registers
     24.4  1681.9 v _27081_/Y (AO21x1_ASAP7_75t_SL)
           1682.2   data arrival time
           1615.2   data required time (capture clock at 768.2 ps, early)
          -67.0   slack (VIOLATED)

The path's logic is 105 ps and its wires about 230 ps. The reference
register's clock came 129 ps after the capture register's, against 96 ps
in groute-16: the mean of all registers lies in a gated branch, and the top
logic region's registers are early against it.

route-17 took 89 minutes and left 3 markers (2 shorts and a spacing, M3
against the supply via pads at stations 0 and 2), against 69 in route-16;
none is at the west pins. Its ECO stage swapped 274 cells, took out the two
buffers at scan_out[11:10], gave scan_in[11:0] a buffer each, added 29 slew
buffers and 78 hold buffers (hold -106.3 ps on the scan_in paths before
it), and laid 227 nets again. The router reached 0 markers in its first
pass, so the two more passes did not run. The apply session took 48
minutes.

Read with one corner loaded on route-17 before its ECO stage (a session
of scripts/clock_arrivals.tcl's set-up on the stage's SPEF), rpl_ready
missed by 18.2 ps at SS, and the reply register's own output, rpl_data[31],
by 5.2 ps: the reply registers stand
between two west-edge budgets, and a later clock for them, which would help
the first, would hurt the second.

5 groute-18: reply registers beside the west pins
=================================================

groute-18 keeps the 40 registers that rpl_ready selects into and that drive
rpl_data, with the select's gates and the cells that feed them (164 cells),
in an exclusive region of the generator's south channel, 0.5 to 24 um from
the generator's west edge, beside the west pins. Only the next values then
cross the generator, from register to register. It ran from the floorplan
to global route on 6 threads beside route-17's ECO stage, from branch
reply-fence, which is not merged.

.. table:: groute-18 against groute-17

   ==========  =========  ==========  ========  ========  =========================================
   Run         Setup      TNS (ps)    Hold      Overflow  Worst setup path
   ==========  =========  ==========  ========  ========  =========================================
   groute-17   -67.0      -2,135      -7.7      0         rpl_ready to u_reply.rpl_data[27]
   groute-18   -31.4      -360        -15.8     0         u_ingress.beat_data[7] to
                                                          u_reply.g_entry[7].value[10]
   ==========  =========  ==========  ========  ========  =========================================

rpl_ready left the setup report, and its paths to the registers now miss
hold by up to 15.8 ps at FF, which the ECO stage's hold repair meets with
buffers where setup has room. The worst setup path, from the ingress
register to a reply queue entry, is the class that the threshold swaps took
from -33.9 ps to above -6.1 ps in route-17. groute-18 was not routed in
this session: its detailed route, ECO stage and sign-off take about three
hours.

6 Sign-off of route-17 after the ECO stage
==========================================

The whole sign-off run on route-17 eco-1 (8 cores, 58 minutes, most of it
in drc) passed 20 checks: lock, placement, size, structure, design, equiv,
grid, crossings, corners, exceptions, constrained, bench, sdc, macros,
power, coverage, gatesim, rtl, mutants and goals. ir and clocks failed only
because their pending rows had nothing left under them: IR drop 1.97% (13.8
mV) against 2%, port skew 28.9 ps against 44.45 ps, clock latency 671 ps and
skew 118 ps. The rest:

.. table:: route-17 eco-1, sign-off

   ================  ============================================================
   Check             Figure
   ================  ============================================================
   parasitics        clknet_leaf_gates partly unannotated: the input of
                     clk_pad_108 lies off the net's wiring
   lvs, routing      the same net open (clk_pad_108/A on M1 at 212.47, 100.37
                     um does not reach clk_pad_121/A), and 2 M6 minimum-area
                     markers on it
   slack             setup -1.1 ps at SS, scn_data[36] to
                     u_ingress.beat_data[36], 1 endpoint; hold -29.2 ps at FF
                     and -16.2 ps at TT from the word gather's g_buffer[2]
                     registers, which clk_pad_108 clocks, to the broadcast
                     register, 61 endpoints at FF
   electrical        slew over 320 ps on 290 pins at SS, 203 at TT, 167 at FF,
                     up to 0.58 ns at the hops' far ends (bus_repeater_485/A)
                     and 0.62 ns on one of repair's wire buffers (wire4267/A);
                     212.4 fF on eco_port_8 (scan_in[8]) in shift mode;
                     port_buffers: the 152 coefficient ports
   drc               30 markers of M6.W.3 and 2 of M7.W.3 (a wire across its
                     layer's direction twice the minimum width) at x 210.3 to
                     211.4 um, on 429 of the die's 2,142 windows; the two on M7
                     lie on clknet_leaf_gates, whose tree rule doubles the
                     width on M6 and M7
   levels            the partitions' own runs predate rtl/top/sfg_reply.sv,
                     which their design lists hold
   ================  ============================================================

The 61 hold misses start at the registers that clk_pad_108 clocks through
the word gather's two gates of buffer 2: with the pad's input off the wire,
their clock is read 125 ps early at FF. The ECO stage's router had laid that
clock net again while it cleared its markers, and it reports no open. The
stage now extracts its own result in a session of its own, lists the nets
whose resistors leave a pin unjoined (flow/lib/spef_opens.py, seen to list
the planted open of tests/cases/spef_opens) and lays them again. On route-17
it lists clknet_leaf_gates alone, and on the partitions' final ECO results
none. Laying the net again with the router's repair passes did not converge
(77 and then 75 markers elsewhere, in a fresh session, where the apply
session's router had left none; stopped after 20 minutes), so the open nets
get its initial pass and one repair pass only.

7 route-17 eco-2: the open net laid again
=========================================

The stage's new steps were run on route-17 eco-1's result with the stage's
own commands (ECO_STEP=opens, then reopen; the plan and apply sessions were
not run again, and the stage's stamp was rewritten for them). The router
laid clknet_leaf_gates again in about 35 minutes on 8 threads and reported
75 markers on the die, 17 of them on that net. The final stage's extraction
then read setup -19.0 ps and hold +2.9 ps.

Sign-off without drc and the function checks (signoff --only, 6 cores, 16
minutes) passed placement, size, structure, crossings, grid, parasitics,
corners, clocks, exceptions, constrained, sdc, macros, power, rtl and ir:

.. table:: route-17 eco-2, sign-off

   ================  ============================================================
   Check             Figure
   ================  ============================================================
   ir                1.84% (12.9 mV), against 2%
   clocks            port skew 30.3 ps against 44.45 ps, latency 673 ps, skew
                     78 ps
   slack             setup -6.6 ps at SS (scn_data[36], 1 endpoint); hold -0.8
                     ps at FF (scn_data[12]) and -1.3 ps in shift mode
                     (scan_in[10] to u_ingress.beat_data[50]); the 61 hold
                     misses of eco-1 are gone
   routing, lvs      16 markers on clknet_leaf_gates near (210, 53) and (210,
                     100) um, among them one short to clknet_pad_100 on M4
   electrical        as in eco-1
   ================  ============================================================

So the last pass gave the clock net its connection back and broke its
spacing: the reopen step needs the router's repair passes, which in a
fresh session also chase markers that the apply session's router had left
clean. The next attempt is to run the open check between the apply
session's router passes, or to lay the net again in the apply session
itself before its router ends.

flat_timing.tcl on eco-2 read setup -36.7 ps at SS and hold -16.5 ps at FF
(by the views -6.6 ps and -1.3 ps), port registers up to 112.4 ps from the
mean arrival at SS and 70.2 ps at FF against 44.5 ps, and tuba_gen's
gsmp_valid top part at 604.4 ps against 577.9 ps. The bus plan check on eco-2
fails on the same two hops as on eco-1 (bus_hop_555, 311 um, and
bus_hop_484, 291 um, for spans of 255 um). vt_share, scan_shift, four_state
and partition_port_buffers passed on eco-1, and the hand-off views of all three levels were built from eco-2's
final databases and read back (check_handoff: PASS, 11 views a level).

The partitions were signed off again at this commit, since their design
lists hold the top's RTL: tuba_interp and tuba_gen **SIGNOFF PASS**, 29
checks each, on the same layouts. levels was not run on the top after
those runs.

8 Open
======

- tuba_sfg: the clock net clknet_leaf_gates (short and 15 markers on
  eco-2), setup -6.6 ps and hold -1.3 ps at the west inputs, slew at the
  hops' far ends (the plan has no repeater halfway over an interpolator),
  32 wide-wire markers of the clock tree's rule, the bus plan's two long
  hops, flat timing, and the record of the top's figures.
- groute-18 (reply registers beside the west pins) is to be routed.
