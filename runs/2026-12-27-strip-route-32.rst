======================================
Strip route-32: the unrouted clock net
======================================

route-31's ECO stage had left clknet_pad_284, from clk_pad_284/Y to
clk_pad_285/A in a pad chain of the clock balance at (1004.4, 143.9) um,
with no wire. route-32 is route-31's routed database through the ECO and
final stages again, with the stage's fixes below. tuba_interp route-22 and
tuba_gen route-11 are unchanged.

1 Cause
=======

Three things let the net through.

- The clock balance and the port buffers make their nets before the apply
  step starts its incremental global route (global_route
  -start_incremental). The incremental route lays only the nets whose pins
  change after that, so a new net gets guides only if legalization then
  moves one of its cells. clk_pad_284 kept its place.
- Even on the router's list, a net whose pins lie in one or two
  neighbouring cells of the global grid gets no guide from the incremental
  route. clk_pad_284/Y and clk_pad_285/A lie in neighbouring cells, so
  route-32's first try still left the net without guides or wire.
- The stage's opens step read only its own extraction, which writes no
  entry for a net without a wire.

2 Changes to the ECO stage
==========================

- After -start_incremental, each signal net without guides has one pin
  joined again, which puts it on the incremental route's list. In
  route-32's apply step: 9 nets, clknet_pad_283, 284 and 285 and the six
  scan_in port buffers' nets (eco_port_net_0 to 5).
- After -end_incremental, a net still without guides gets guides on M1 to
  M3 over the grid cells that hold its pins, as the full global route lays
  such a net. In route-32: clknet_pad_284, four guides over 1003.77 to
  1004.91 um by 143.64 to 144.21 um.
- The opens step also lists every signal net with two pins or more and no
  wire. On a copy of route-31's ECO database it lists clknet_pad_284
  (``eco opens: 1 nets (1 with no wire): clknet_pad_284``).
- The reopen step gives a listed net without guides a global route, guides
  it by hand if that gives none, and stops if a listed net still has no
  wire after its route.

The reopen step, in its session of its own, stopped with DRT-1231 on
u_parser.argument[2]$_DFF_P_/SE, a pin of a net that it did not touch, both
times that it ran: on the copy of route-31's ECO database and on route-32's
first try. Each time the router's first pass stood at 51 markers when it
stopped, about 14 minutes in, where the apply step had left none. The stage stops there, so
no open net gets through it, but the step cannot mend one
(eco_reopen_session in signoff/pending). route-32's apply step lays every
net itself, and its opens step lists none.

The partitions' ECO stages were not run again. Their ECO and final
databases (route-22 and route-11) have no signal net without guides or
without a wire (23,481 and 51,209 nets, counted on 5_eco.odb). Every net
that the new code could put on the incremental route's list was therefore
routed by that route anyway, and the guides by hand do nothing there. Their
stamps were rewritten with the new checksums, and make finds both
partitions up to date.

3 route-32
==========

.. table:: route-32 ECO and final stages (8 threads)

   ==================  =======  ============================================
   Step                s        Result
   ==================  =======  ============================================
   ECO plan            68       221 threshold swaps, 4 rounds, wns +20.1 ps
   ECO apply           2,775    291 cells added, 584 nets laid again; route
                                clean after five passes (2,973 markers
                                after the first)
   ECO opens           150      0 nets
   ECO reopen          9        no open net
   final and stream    63       setup +15.5 ps, hold +7.1 ps
   ==================  =======  ============================================

route-31's ECO stage had made the same swaps and cells. Its final stage read
+16.9 ps.

4 Sign-off on route-32
======================

Whole run, signoff 1.6d, -j 12, with --record, 45 minutes:

.. table:: route-32 whole sign-off run

   ==========  ======  ============================================================
   Check       Result  Figure
   ==========  ======  ============================================================
   slack       PASS    setup +20.2 ps at SS (u_gain.u_rotator), hold +22.4, +15.9
                       and +7.1 ps at SS, TT and FF, both modes
   parasitics  PASS    0 of 21,989 loaded nets without parasitics at SS, TT and FF
   routing     PASS    0 of 22,004 signal nets open, no short, no violation
   lvs         PASS    0 of 22,006 nets open, no short, 281 ports labelled
   drc         PASS    258 rules, 2,700 s
   ir          PASS    1.44% on VDD, 1.42% on VSS (estimates: SRAM power as stated)
   gatesim     PASS    24 items on the synthesized and final netlists
   electrical  OPEN    the port_buffers tool item, 152 ports, as before
   levels      OPEN    tuba_gen PASS; tuba_interp's report says OPEN
   ==========  ======  ============================================================

The run passed 24 checks, and failed parasitics, routing and lvs only on
their pending rows for the open net, which had nothing left to fail. Those
rows and strip_unrouted_clock_net were removed, and its --record wrote
route-32's figures to runs/signoff.csv (setup 20.151 ps, hold 7.095 ps, 6
exceptions).

A second whole run without --record (-j 10, 49 minutes) ended SIGNOFF OPEN
with 28 checks passing, record among them: electrical is open on the
port_buffers tool row and levels on tuba_interp's OPEN report
(tuba_sfg:levels:tuba_interp).

5 Tool rows tried again
=======================

tuba_interp's three through-path rows were tried again with signoff 1.6d:
the specified transition in sign-off's sessions (160, 150 and 145 ps) and no
driver in the ft_* port entry, on route-22 with --only timing, in a scratch
copy of the tree. slack passed, 36 of 36 items, and sdc failed driver/func
and driver/shift on the 227 through inputs: ``no set_driving_cell for both
edges, min and max``. The rows stay as tool rows, with that result.

The strip's port_buffers tool item was open again in both route-32 runs, on
the same 152 coefficient ports.

6 Flat timing on route-32
=========================

make flat-timing (scripts/flat_timing.tcl on the three levels' final
netlists and SPEF) fails at SS and TT and passes at FF:

.. table:: Flat timing on route-32

   ======  ========  =======  ===================  ===================================
   Corner  Setup     Hold     Port registers       Other
   ======  ========  =======  ===================  ===================================
   SS      +5.8      +3.4     within 43.3 ps       u_gen rst_n top part 208.8 ps over
                                                   200 ps
   TT      +151.6    -5.7     within 37.0 ps
   FF      +197.6    +0.2     within 34.4 ps
   ======  ========  =======  ===================  ===================================

Port registers are within the given distance of the mean clock arrival,
against 44.45 ps.

No driver is unannotated now (route-31: clk_pad_284/Y at every corner).

The hold misses at TT are scn_data[55], [34] and [20] into
u_ingress.beat_data (-5.7, -1.8 and -0.4 ps), where sign-off on the
strip's views reads +15.9 ps at TT. The path report at TT, from
scripts/flat_timing.tcl with a report hook:

.. code-block:: text

   566.3 ^ u_interp0/u_element_table.entry[7].column_value[0]$_DFF_P_/CLK (reference, early)
   568.4 ^ scn_data[55] (in)
   620.5 ^ hold6702/Y (HB4xp67_ASAP7_75t_R)
   661.2 ^ u_ingress.beat_data[55]$_DFF_P_/D
   671.2 ^ u_ingress.beat_data[55]$_DFF_P_/CLK (late)
   -5.7    slack (VIOLATED)

The flat session takes the input delay from the mean arrival over every
register of the strip, the partitions' included, and at TT that lands on a
register inside u_interp0, 105 ps before the ingress register's late
arrival. The ECO stage repairs hold at SS and FF, where the flat figures
are +3.4 and +0.2 ps. The miss stays in flat_timing in signoff/pending.

7 Scripts on route-32
=====================

.. table:: The project's own checks on route-32

   ====================  ======  =====================================================
   Check                 Result  Figure
   ====================  ======  =====================================================
   flat timing           FAIL    section 6
   bus plan              FAIL    every hop within its limit (longest
                                 east_crossing[243], 138 um for 121 um), 791 of 1,574
                                 half hops off their lane's track, as on route-31
   vt share              PASS    SLVT 3.4%, 16.0% and 10.4% of cells
   partition ports       PASS    152 ports, 0 problems
   scan shift            PASS    2, 2 and 12 chains
   feedthrough netlist   PASS    the strip bench's twelve runs on the final netlists
                                 with a monitor on every copy's feedthrough ports,
                                 commit_flight and start_hold in the pattern run
   handoff, views        PASS    3 levels, 11 views each; the view check within
                                 2.0 ps, and its planted view fails it
   ====================  ======  =====================================================

The four-state check, the RTL feedthrough bench and feed-ports read only
the RTL or tuba_interp, which did not change, and were not run again here.
