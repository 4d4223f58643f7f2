=====================================================
Strip route-33: flat port reference and reset drivers
=====================================================

Flat timing on route-32 failed at SS and TT. At TT, hold missed by 5.7 ps
on scn_data[55] into u_ingress.beat_data[55]. At SS, the top's part of
u_gen/rst_n read 208.8 ps against the 200 ps that tuba_gen's constraints
leave the top. route-33 is route-31's routed database through the ECO and
final stages again, with the reset pin's drivers made SLVT. tuba_interp
route-22 and tuba_gen route-11 are unchanged.

1 Cause
=======

The hold miss at TT came from the check, not the layout. The strip's
constraints choose the port reference register (at_mean_arrival) when they
are read, and flat timing read them before its parasitics, so the choice
was made on a clock without wires. With the parasitics in, the register it
had chosen at TT, u_interp0/u_element_table.entry[7].column_value[0], was
clocked at 608.1 ps (the mean of 566.3 ps early and 649.9 ps late), 20.3 ps
before the mean arrival of 628.4 ps. At SS the first choice,
u_gen/u_config.seed[0], sat 8.3 ps before the mean. Every input's hold and every output's setup were timed
that much worse.

The reset's top part is the time from u_gen's mean register arrival to the
reset reaching the first cell inside u_gen. On route-32 at SS it was made
up as follows:

.. table:: u_gen/rst_n at SS on route-32, flat

   ==============================================  ========
   Part                                            ps
   ==============================================  ========
   reset register clock, late, against u_gen mean  72.2
   u_reset.gen_rst_n (SDFHx1, LVT), clock to QN    88.5
   gen_rst_n_inverter (INVx1, RVT)                 47.2
   wires                                           0.9
   total                                           208.8
   ==============================================  ========

The setup slack through the pin was +60.8 ps, so neither the stage's
threshold swaps nor its repair saw the budget. The reset registers of the
four stations, which drive u_interp0 to u_interp3/rst_n through an SLVT
INVx1, were LVT as well: 189.0 to 195.0 ps at u_interp0 to u_interp2
and 162.2 ps at u_interp3.

2 Changes
=========

- scripts/flat_timing.tcl reads its constraints again after the
  parasitics, so that the reference is chosen on them, and then reads the
  parasitics again, because the constraints set the ports' loads. Its
  session on the views does the same. The report names the reference and
  its arrival. On route-32 the reference is then within 0.1 ps of the mean
  at every corner.
- The ECO stage takes a list of partition pins (eco_fast_pin_drivers). The
  register that launches each such pin, and the buffers and inverters
  between, take the fastest threshold in the plan step, which keeps every
  wire. The strip names rst_n. Made with replace_cell in a flat session on
  route-32, the same swaps gave 172.0 ps at u_gen/rst_n and 181.6 ps at
  u_interp1/rst_n.

The partitions set no such list, so the stage's change does nothing there.
Their ECO and final stamps were rewritten with the new checksums, and make
finds both partitions up to date.

3 route-33
==========

.. table:: route-33 ECO and final stages (8 threads)

   ==================  =======  ============================================
   Step                s        Result
   ==================  =======  ============================================
   ECO plan            56       221 threshold swaps, 4 rounds, wns +20.1 ps;
                                6 reset drivers made SLVT
   ECO insertion       128      as route-32
   ECO apply           2,647    291 cells added, 584 nets laid again; route
                                clean after five passes (2,973 markers
                                after the first)
   ECO opens           8        0 nets
   final and stream    36       setup +15.5 ps, hold +7.1 ps
   ==================  =======  ============================================

The plan step's log names the six cells:

.. code-block:: text

   eco: gen_rst_n_inverter before u_gen/rst_n made INVx1_ASAP7_75t_SL
   eco: u_reset.gen_rst_n$_DFF_P_ before u_gen/rst_n made SDFHx1_ASAP7_75t_SL
   eco: g_lane\[0\].u_station.inst_rst_n$_DFF_P_ before u_interp0/rst_n made SDFHx1_ASAP7_75t_SL

and the same for the stations of u_interp1 to u_interp3.

4 Sign-off on route-33
======================

Whole run, signoff 1.6d, -j 8, with --record, 52 minutes, beside flat
timing: SIGNOFF OPEN, 27 checks passing.

.. table:: route-33 whole sign-off run

   ==========  ======  ============================================================
   Check       Result  Figure
   ==========  ======  ============================================================
   slack       PASS    setup +20.2 ps at SS (u_gain.u_rotator), hold +22.4, +15.8
                       and +7.1 ps at SS, TT and FF, both modes
   parasitics  PASS    0 of 21,989 loaded nets without parasitics at SS, TT and FF
   routing     PASS    0 of 22,004 signal nets open, no short, no violation
   lvs         PASS    0 of 22,006 nets open, no short, 281 ports labelled
   drc         PASS    258 rules, 3,132 s
   ir          PASS    1.44% on VDD, 1.42% on VSS (estimates: SRAM power as stated)
   gatesim     PASS    24 items on the synthesized and final netlists
   electrical  OPEN    the port_buffers tool item, 152 ports, as before
   levels      OPEN    tuba_gen PASS; tuba_interp's report says OPEN
   record      N/A     28 figures written to runs/signoff.csv, not compared
   ==========  ======  ============================================================

The hold path at TT is now g_lane[0].u_station.inst_rst_n to
g_lane[0].u_station.icfg_col[7]/SI, the station's reset register that the
stage made SLVT (+15.8 ps; route-32 read +15.9 ps).
Of the written figures only power_mw changed (436.975 to 436.976 mW).
No second whole run without --record was made, so the record check was
not compared on route-33.

5 Flat timing
=============

make flat-timing's three corners were run side by side at two threads each
(the same command lines as the target, which runs them one after another),
and then its two planted cases.

.. table:: Flat timing, before and after

   ==========================================  ======  ========  =======  ===============  ===========
   Layout and script                           Corner  Setup     Hold     Port registers   u_gen rst_n
   ==========================================  ======  ========  =======  ===============  ===========
   route-32, reference before the parasitics   SS      +5.8      +3.4     43.3 ps          208.8 ps
   route-32, reference before the parasitics   TT      +151.6    -5.7     37.0 ps          142.2 ps
   route-32, reference before the parasitics   FF      +197.6    +0.2     34.4 ps          99.5 ps
   route-32, reference on the parasitics       SS      +5.8      +11.6    43.3 ps          208.8 ps
   route-32, reference on the parasitics       TT      +129.5    +7.9     37.0 ps          142.2 ps
   route-32, reference on the parasitics       FF      +178.8    +7.1     34.4 ps          99.5 ps
   route-33                                    SS      +5.8      +11.6    43.3 ps          172.0 ps
   route-33                                    TT      +129.5    +7.9     37.0 ps          120.1 ps
   route-33                                    FF      +178.8    +7.1     34.4 ps          85.8 ps
   ==========================================  ======  ========  =======  ===============  ===========

Port registers are within the given distance of the mean clock arrival,
against 44.45 ps. route-33 passes at every corner. The top parts of the
five rst_n pins on route-33:

.. table:: rst_n top parts on route-33, flat, against 200 ps

   ======  =======  =========  =========  =========  =========
   Corner  u_gen    u_interp0  u_interp1  u_interp2  u_interp3
   ======  =======  =========  =========  =========  =========
   SS      172.0    175.2      181.6      178.1      148.3
   TT      120.1    123.5      127.4      124.5      102.1
   FF      85.8     91.0       93.5       90.6       72.6
   ======  =======  =========  =========  =========  =========

Every other partition pin group is within its split at every corner. The
session on the views now reads setup +20.2 ps and hold +22.4 ps at SS.

Both planted cases of make flat-timing still fail as they must on route-33
(bad_budget.sh: the budget check fails on the slow port net in every
instance; bad_feedthrough.sh: the feedthrough check fails on the slow lane
in u_interp1), and so does make flat-timing-unannotated-bad (4 drivers
unannotated).

6 Scripts on route-33
=====================

.. table:: The project's own checks on route-33

   ====================  ======  =====================================================
   Check                 Result  Figure
   ====================  ======  =====================================================
   flat timing           PASS    section 5
   bus plan              FAIL    every hop within its limit (longest
                                 east_crossing[243], 138 um for 121 um), 791 of 1,574
                                 half hops off their lane's track, as on route-32
   vt share              PASS    SLVT 3.4%, 16.0% and 10.5% of cells
   partition ports       PASS    152 ports, 0 problems
   scan shift            PASS    2, 2 and 12 chains
   feedthrough netlist   PASS    the strip bench's twelve runs on the final netlists
                                 with a monitor on every copy's feedthrough ports
                                 (21 minutes)
   handoff, views        PASS    3 levels, 11 views each; the view check within
                                 2.0 ps, and its planted view fails it
   ====================  ======  =====================================================

The layout picture, regenerated from route-33, is byte-identical to
route-32's, since the swaps move no cell. Short excerpts of route-33's
reports (worst paths, flat timing, bus plan, global route congestion and
utilization, which route-33 shares with route-31) are in
runs/excerpts/route-33, made by scripts/excerpts.sh. The four-state check, the RTL
feedthrough bench and feed-ports read only the RTL or tuba_interp, which
did not change, and were not run again.

7 Tool rows tried again
=======================

tuba_interp's three through-path rows were run again with signoff 1.6d
(--only timing on route-22, the project's configuration): slack is open on
the same figures, -108.1, -86.9 and -65.0 ps at SS, TT and FF on
ft_east_in[27] to ft_east_out[27], and every other timing check passes.
