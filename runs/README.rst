========
Run log
========

1 Table of runs
===============

Every implementation run that decided something is listed below, oldest
first. Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 27 ps
setup uncertainty. Placement runs have an ideal clock, tree and global-route
runs propagated clocks with estimated parasitics, and final runs extracted
parasitics. Overflow is the global router's after its last round, and DRC
the detailed router's markers. Utilization is cell and macro area over core
area, measured by scripts/utilization.tcl on the synthesized netlist at the
floorplan. Figures that rest on the SRAMs' typical-only views are
estimates.

.. table:: Runs

   ==================  ===========  =========  =========  ==========  ========  ========  ===  ===========  ======================================
   Run                 Level        Stage      WNS (ps)   TNS (ps)    Hold      Overflow  DRC  Utilization  Record
   ==================  ===========  =========  =========  ==========  ========  ========  ===  ===========  ======================================
   place-1             tuba_interp  placement  +0.4       0           n/a       n/a       n/a  52.8%        first synthesis
   place-1             tuba_gen     placement  -38.6      -2,398      -11.7     n/a       n/a  73.1%        generator placement
   place-1             tuba_sfg     placement  -271.1     -19,593     0.0       n/a       n/a  88.0%        top broadcast hop
   place-2             tuba_interp  placement  +0.3       0           -9.3      n/a       n/a  53.3%        first synthesis
   place-2             tuba_gen     placement  -27.7      -77.7       -12.1     n/a       n/a  54.0%        generator placement
   place-3             tuba_gen     placement  -0.6       -0.6        -12.1     n/a       n/a  53.3%        generator placement
   place-2             tuba_sfg     placement  +0.2       0           0.0       n/a       n/a  86.8%        top placement
   cts-1               tuba_interp  tree       -120.0     -138.4      -10.7     n/a       n/a  53.3%        clock trees
   cts-1               tuba_gen     tree       failed     failed      failed    n/a       n/a  53.3%        clock trees
   groute-1            tuba_interp  groute     stopped    stopped     n/a       49,783    n/a  53.3%        clock trees
   route-1             tuba_gen     route      failed     failed      n/a       0         n/a  53.3%        clock trees (off-grid pins)
   cts-3               tuba_interp  tree       -15.1      -184.8      +3.2      n/a       n/a  53.6%        clock trees
   groute-5            tuba_interp  groute     -166.3     -14,972     -0.6      583       n/a  53.6%        clock trees
   cts-4               tuba_gen     tree       -47.7      -228.5      -1.4      n/a       n/a  53.3%        clock trees
   groute-4            tuba_gen     groute     -5.5       -34.3       +3.7      0         n/a  53.3%        clock trees
   route-4             tuba_gen     final      +6.7       0           -9.2      0         3    53.3%        clock trees
   cts-5               tuba_sfg     tree       -80.6      -1,862      -126.2    n/a       n/a  86.9%        clock trees (top trunk)
   groute-5            tuba_sfg     groute     -1,201.6   -279,904    -252.5    1,172     n/a  86.9%        clock trees (bus hops)
   groute-5            tuba_gen     groute     -21.7      -60.1       +4.0      0         n/a  53.3%        first routed pass
   route-5             tuba_gen     final      +8.9       0           -9.2      0         1    53.3%        first routed pass
   groute-6            tuba_interp  groute     -283.6     -10,403     +1.1      549       n/a  53.6%        first routed pass
   route-6             tuba_interp  final      -238.9     -6,136      +0.7      549       31   53.6%        first routed pass
   groute-6            tuba_sfg     groute     -1,235.2   -158,602    -88.6     542       n/a  86.9%        first routed pass (stopped)
   cts-8               tuba_sfg     tree       -31.9      -470.3      -2.4      n/a       n/a  86.9%        first routed pass
   groute-8            tuba_sfg     groute     -1,478.8   -136,277    -32.4     108       n/a  86.9%        first routed pass
   trial               tuba_sfg     groute     -655.2     -72,421     -398.9    4         n/a  86.9%        first routed pass (not taken)
   route-8             tuba_sfg     final      -1,054.6   -96,643     -157.3    108       67   86.9%        first routed pass
   groute-9            tuba_gen     groute     -18.2      -111.8      +6.0      0         n/a  53.2%        partition closure
   route-9             tuba_gen     final      -7.5       -10.9       +5.5      0         0    53.2%        partition closure
   route-9             tuba_gen     swaps      +5.8       0           +3.1      0         0    53.2%        partition closure
   groute-10           tuba_interp  groute     -48.4      -2,178      +4.6      0         n/a  53.8%        partition closure
   route-10            tuba_interp  final      -46.1      -929        +1.3      0         5    53.8%        partition closure
   route-10            tuba_interp  swaps      -22.2      -266        +1.6      0         5    53.8%        partition closure
   groute-11           tuba_interp  groute     -1.0       -1.0        -0.2      0         n/a  53.8%        partition closure
   groute-9            tuba_sfg     groute     -1,139.8   -334,835    -500.7    132,612   n/a  86.9%        bus band (30 um band)
   groute-10           tuba_sfg     groute     -420.6     -121,589    -224.1    27,174    n/a  86.9%        bus band (49.7 um band)
   groute-11           tuba_sfg     groute     -864.5     -260,616    -456.2    1,938     n/a  86.9%        bus band (lanes spread)
   route-11            tuba_interp  swaps      +9.4       0           +0.9      0         2    53.8%        repair ECO
   route-11 eco-1      tuba_interp  final      -9.7       -41.1       +2.7      0         2    53.8%        repair ECO
   route-11 eco-3      tuba_interp  final      +8.4       0           +11.6     0         0    53.8%        repair ECO
   route-9 eco-3       tuba_gen     final      +5.8       0           +8.7      0         0    53.2%        repair ECO
   groute-12           tuba_sfg     groute     -143.8     -13,013     -1.5      840       n/a  86.8%        repair ECO (tree strip)
   groute-13           tuba_sfg     groute     -145.5     -12,844     -3.5      0         n/a  86.8%        repair ECO (coefficient pins)
   groute-14           tuba_sfg     groute     -104.6     -2,670      +6.3      0         n/a  86.8%        repair ECO (repair on)
   groute-15           tuba_sfg     groute     stopped    stopped     stopped   stopped   n/a  86.8%        repair ECO (reply fence)
   groute-16           tuba_sfg     groute     -104.6     -2,670      +6.3      0         n/a  86.8%        repair ECO (route-11 views)
   route-16            tuba_sfg     route      -38.2      -155.8      -22.3     0         69   86.8%        repair ECO (flow extraction)
   route-16 eco-1      tuba_sfg     final      -51.4      n/a         -140.3    0         4    86.8%        top ECO (sign-off, shift hold)
   groute-17           tuba_sfg     groute     -67.0      -2,135      -7.7      0         n/a  86.9%        top ECO (late select)
   route-17            tuba_sfg     route      -33.9      -612.2      -19.2     0         3    86.9%        top ECO (flow extraction)
   route-17 eco-1      tuba_sfg     final      -13.9      -35.0       -29.2     0         0    86.9%        top ECO (flow extraction)
   route-17 eco-1      tuba_sfg     final      -1.1       n/a         -29.2     0         0    86.9%        top ECO (sign-off, one clock net open)
   route-17 eco-2      tuba_sfg     final      -6.6       n/a         -1.3      0         17   86.9%        top ECO (sign-off, the net laid again)
   groute-18           tuba_sfg     groute     -31.4      -360.2      -15.8     0         n/a  86.9%        top ECO (reply fence, 6 threads)
   groute-19           tuba_sfg     groute     stopped    stopped     stopped   stopped   n/a  86.9%        route-20 (all crossings spaced)
   groute-20           tuba_sfg     groute     -31.4      -360.2      -15.8     0         n/a  86.9%        route-20
   route-20            tuba_sfg     route      -21.7      -21.7       -19.2     0         2    86.9%        route-20
   route-20 eco-1      tuba_sfg     final      -38.8      -51.4       +1.2      0         1    86.9%        route-20 (flow extraction)
   route-20 eco-1      tuba_sfg     final      -13.1      n/a         -6.7      0         1    86.9%        route-20 (sign-off, no drc)
   route-20 eco-1      tuba_sfg     final      -13.1      n/a         -6.7      0         1    86.9%        route-20 (whole sign-off run)
   groute-21           tuba_sfg     groute     -37.4      -360.5      -16.5     0         n/a  86.9%        route-20 (paired spacing, 6 threads)
   route-21            tuba_sfg     route      n/a        n/a         n/a       0         3    86.9%        route-20 (paired spacing, 6 threads)
   route-20 eco-2      tuba_sfg     final      -76.0      -117.6      -13.2     0         0    86.9%        clock balance ECO (flow extraction)
   route-20 eco-3      tuba_sfg     final      -10.2      -10.2       -0.6      0         0    86.9%        clock balance ECO (flow extraction)
   route-20 eco-3      tuba_sfg     final      +3.0       n/a         +1.9      0         0    86.9%        clock balance ECO (whole sign-off run)
   groute-11 timed     tuba_interp  groute     -1.0       -1.0        -0.2      0         n/a  53.8%        flow time (1 thread, 109 s)
   route-20 eco-3      tuba_sfg     flat       -46.4      -813.4      -20.9     0         0    86.9%        hand-off view timing (flat timing)
   route-20 eco-3      tuba_sfg     final      -11.3      n/a         -19.0     0         0    86.9%        hand-off view timing (sign-off timing on rebuilt views)
   route-20 eco-4      tuba_sfg     final      -11.1      -19.1       -7.6      0         0    86.9%        one round balance (flow extraction)
   route-20 eco-4      tuba_sfg     flat TT    +112.9     0           -4.9      0         0    86.9%        one round balance (flat timing at TT)
   place-22            tuba_sfg     placement  +0.6       0           +0.3      n/a       n/a  86.9%        one round balance (reset split)
   groute-22           tuba_sfg     groute     -692.7     -199,009    -463.7    2,297     n/a  86.9%        strip feedthrough (first route, stopped)
   place-23            tuba_sfg     placement  +0.3       0           +0.3      n/a       n/a  86.9%        strip feedthrough
   groute-23           tuba_sfg     groute     -747.6     -210,014    -534.4    2,926     n/a  86.9%        strip feedthrough (first route, stopped)
   groute-24           tuba_sfg     groute     -785.2     -225,775    -592.4    0         n/a  86.9%        strip feedthrough (first route, stopped)
   groute-25           tuba_sfg     groute     -29.6      -379.8      -13.7     0         n/a  86.9%        strip feedthrough (M5 obstruction as blockages)
   groute-12           tuba_interp  groute     -0.7       -0.7        -5.9      0         n/a  54.0%        interpolator feedthrough
   route-12 eco-1      tuba_interp  final      +5.6       0           +9.0      0         3    54.0%        interpolator feedthrough
   groute-13           tuba_interp  groute     -0.7       -0.7        +9.4      0         n/a  54.0%        feedthrough pins (repair kept from removing buffers)
   route-13            tuba_interp  final      +6.2       0           +9.0      0         3    54.0%        feedthrough pins
   groute-14           tuba_interp  groute     stopped    stopped     stopped   stopped   n/a  54.0%        band capacity (clock on M4 and M5)
   groute-15           tuba_interp  groute     -1.5       -1.5        +0.3      0         n/a  54.0%        band capacity
   route-15            tuba_interp  final      +3.7       0           +9.0      0         0    54.0%        band capacity
   route-15            tuba_interp  sign-off   +9.3       n/a         -5.6      0         0    54.0%        band capacity (whole run, FAIL)
   groute-10           tuba_gen     groute     -18.2      -111.8      +6.0      0         n/a  53.2%        band capacity (flow of this record)
   route-10            tuba_gen     final      +5.8       0           +8.7      0         0    53.2%        band capacity (flow of this record)
   route-10            tuba_gen     sign-off   +5.8       n/a         +9.4      0         0    53.2%        band capacity (whole run, PASS)
   groute-26           tuba_sfg     groute     -262.0     -24,662     -84.9     980       n/a  86.9%        band capacity (2 threads, stopped in repair)
   groute-27           tuba_sfg     groute     -60.8      -1,315.8    -18.5     0         n/a  86.9%        band capacity
   route-27            tuba_sfg     route      n/a        n/a         n/a       0         0    86.9%        band capacity (hop far ends: 0 over the slew limit)
   route-27 eco        tuba_sfg     final      -69.1      -641.0      -11.6     0         0    86.9%        band capacity (ECO stage without its clock balance, outside the flow)
   route-27 eco        tuba_sfg     sign-off   -69.1      n/a         -22.5     0         0    86.9%        band capacity (whole run)
   route-27 eco        tuba_sfg     flat       -69.1      -461.8      -45.9     n/a       n/a  86.9%        band capacity (hold at SS; port registers 101.5 ps from the mean)
   groute-28           tuba_sfg     groute     -61.8      -499.8      -14.0     0         n/a  86.9%        band capacity (a pad at every partition pin)
   groute-16           tuba_interp  groute     -0.8       -1.5        -5.2      0         n/a  54.0%        interpolator clock (tree mended, reference on parasitics)
   route-16            tuba_interp  route      -4.1       -13.7       +4.7      0         5    54.0%        interpolator clock (ECO stage not finished)
   route-28            tuba_sfg     final      -64.1      -226.7      -4.2      0         0    86.9%        strip ECO stage (the flow's ECO stage with its balance)
   route-28            tuba_sfg     sign-off   -64.1      n/a         -4.2      0         0    86.9%        strip ECO stage (whole run, FAIL)
   route-28            tuba_sfg     flat       -64.1      -226.7      -4.2      n/a       n/a  86.9%        strip ECO stage (hold at FF; port registers 64.0 ps from the mean)
   place-29            tuba_sfg     placement  -48.6      -96.3       +0.4      n/a       n/a  86.9%        strip ECO stage (the global placer's buffers out)
   cts-29              tuba_sfg     tree       -10.3      -22.9       -14.2     n/a       n/a  86.9%        strip ECO stage
   groute-29           tuba_sfg     groute     -17.6      -58.6       -10.7     0         n/a  86.9%        strip ECO stage
   route-29            tuba_sfg     route      -15.2      -41.1       -22.4     0         0    86.9%        strip ECO stage
   route-29            tuba_sfg     final      -10.5      -21.0       +6.1      0         0    86.9%        strip ECO stage (ECO stage from a script)
   route-29            tuba_sfg     sign-off   +1.0       n/a         +4.5      0         0    86.9%        strip ECO stage (whole run, OPEN)
   route-29            tuba_sfg     flat       +3.3       0           +3.5      n/a       n/a  86.9%        strip ECO stage (hold at SS; port registers 53.9 ps from the mean)
   route-11            tuba_gen     final      +5.8       0           +8.7      0         0    53.2%        flow time (the same databases as route-10)
   route-11            tuba_gen     sign-off   +5.8       n/a         +9.4      0         0    53.2%        flow time (whole run, PASS)
   route-17            tuba_interp  route      -4.1       -13.7       +4.7      0         5    54.0%        flow time (the same databases as route-16; ECO stage stopped)
   groute-18           tuba_interp  groute     -1.5       -2.2        -3.4      0         n/a  54.0%        interpolator route markers
   route-18            tuba_interp  route      -3.5       -8.3        +5.0      0         5    54.0%        interpolator route markers
   route-18            tuba_interp  final      +1.1       0           +9.0      0         11   54.0%        interpolator route markers
   route-18            tuba_interp  sign-off   -0.9       n/a         +9.0      0         4    54.0%        interpolator route markers (whole run, FAIL)
   route-19            tuba_interp  route      n/a        n/a         n/a       0         4    54.0%        interpolator route markers (V4 along the bank edges)
   route-20            tuba_interp  final      +1.5       0           +9.0      0         0    54.0%        interpolator route markers (M5 over the banks)
   route-20            tuba_interp  sign-off   -0.3       n/a         n/a       0         0    54.0%        interpolator route markers (whole run, FAIL)
   route-21            tuba_interp  final      +21.3      0           +9.0      0         0    54.0%        interpolator route markers (swaps 20 ps, delay cells)
   route-21            tuba_interp  sign-off   +21.3      n/a         +9.0      0         0    54.0%        interpolator route markers (whole run, PASS)
   route-30            tuba_sfg     final      -21.1      -248.1      +8.9      0         0    86.9%        strip route-30 (tuba_interp route-18 views)
   route-30            tuba_sfg     sign-off   -12.3      n/a         +8.9      0         0    86.9%        strip route-30 (whole run, FAIL)
   route-30 eco-2      tuba_sfg     final      -15.2      -20.9       +9.3      0         0    86.9%        strip route-30 (ECO stage again, delay cell swaps)
   route-30 eco-2      tuba_sfg     sign-off   -8.3       n/a         +9.3      0         0    86.9%        strip route-30 (whole run, FAIL)
   route-30 eco-2      tuba_sfg     flat       +0.7       0           +13.6     n/a       n/a  86.9%        strip route-30 (hold at SS; port registers 37.6 ps from the mean)
   route-30 eco-2      tuba_sfg     flat TT    +84.9      0           +11.1     n/a       n/a  86.9%        strip route-30 (port registers 38.0 ps from the mean)
   groute-22           tuba_interp  groute     0.0        0           -3.4      0         n/a  54.0%        window and through ports (specified transition)
   route-22            tuba_interp  route      n/a        n/a         n/a       0         1    54.0%        window and through ports (V4 at the blockage)
   route-22            tuba_interp  final      +16.9      0           +12.1     0         0    54.0%        window and through ports (cut blockages dropped)
   route-22            tuba_interp  sign-off   -108.1     n/a         +11.5     0         0    54.0%        window and through ports (through paths behind the driver; registers +16.9)
   route-11            tuba_gen     sign-off   +5.8       n/a         +9.4      0         0    53.2%        window and through ports (built again, PASS)
   groute-31           tuba_sfg     groute     -38.5      -291.7      -10.2     0         n/a  86.9%        window and through ports
   route-31            tuba_sfg     final      +16.9      0           +7.1      0         0    86.9%        window and through ports
   route-31            tuba_sfg     sign-off   +20.2      n/a         +7.1      0         0    86.9%        window and through ports (one clock net left unrouted)
   route-31            tuba_sfg     flat       +5.8       0           +3.4      n/a       n/a  86.9%        window and through ports (hold at SS; TT -5.8)
   route-32            tuba_sfg     final      +15.5      0           +7.1      0         0    86.9%        strip route-32 (ECO and final stages again)
   route-32            tuba_sfg     sign-off   +20.2      n/a         +7.1      0         0    86.9%        strip route-32 (whole run, no open net)
   route-32            tuba_sfg     flat       +5.8       0           +3.4      n/a       n/a  86.9%        strip route-32 (hold at SS; TT -5.7)
   route-32            tuba_sfg     flat       +5.8       0           +11.6     n/a       n/a  86.9%        strip route-33 (reference on parasitics; TT +7.9; rst_n 208.8 ps)
   route-33            tuba_sfg     final      +15.5      0           +7.1      0         0    86.9%        strip route-33 (ECO and final stages again, reset drivers SLVT)
   route-33            tuba_sfg     sign-off   +20.2      n/a         +7.1      0         0    86.9%        strip route-33 (whole run, OPEN)
   route-33            tuba_sfg     flat       +5.8       0           +11.6     n/a       n/a  86.9%        strip route-33 (hold at SS; TT +7.9; rst_n 172.0 ps; PASS)
   ==================  ===========  =========  =========  ==========  ========  ========  ===  ===========  ======================================

Hold at placement is reported before any hold repair. The records are
2026-12-23-synthesis.rst (first synthesis and ELEMENTS),
2026-12-23-generator-placement.rst, 2026-12-23-top-placement.rst and
2026-12-24-clock-trees.rst, which covers the tree, routing and track-grid
runs, 2026-12-24-first-routed-pass.rst, 2026-12-24-partition-closure.rst,
2026-12-24-bus-band.rst, 2026-12-24-repair-eco-and-tree-strip.rst and
2026-12-25-top-eco-and-sign-off.rst (top ECO), 2026-12-25-route-20.rst
(route-20), 2026-12-25-clock-balance-eco.rst (clock balance ECO),
2026-12-25-interpolator-band-ir.rst (the interpolator's supply drop under
the bus band), 2026-12-25-view-timing.rst (hand-off view timing),
2026-12-27-window-and-through-ports.rst (the segment window mend, the
specified through ports, tuba_interp route-22 and the strip's route-31),
2026-12-27-strip-route-32.rst (the ECO stage's nets without guides or
wire, and the strip's route-32),
2026-12-27-strip-route-33.rst (flat timing's port reference on the
parasitics, the reset pin drivers, and the strip's route-33),
2026-12-26-flow-time.rst (flow time, the stage times of the last builds and
the schedule of make signoff), 2026-12-26-interp-clock.rst (the interpolator's port reference, tree
mending and load slew), 2026-12-26-one-round-balance.rst (one round
balance, with the trial placement of the generator's reset split as
place-22), 2026-12-26-interp-feedthrough.rst (interpolator
feedthrough), 2026-12-26-feedthrough-pins.rst (groute-13, the pins moved
out of the band's strap rows) and 2026-12-26-strip-feedthrough.rst (the strip on an
interpolator with feedthrough lanes, on early views; its runs are numbered
from groute-22, apart from place-22), 2026-12-26-band-capacity.rst (the
lanes' rows open at M5: the interpolator from groute-14, the generator's
route-10 on the same flow, and the strip from groute-26),
2026-12-26-feedthrough-view-arcs.rst (the partitions' delay arcs timed again
with their output nets, views stage only), 2026-12-26-strip-eco-stage.rst
(the strip through the flow's ECO stage: route-28 and route-29),
2026-12-26-strip-netlist-bench.rst (the strip bench with the feedthrough
monitors on route-29's final netlists) and
2026-12-26-interp-route-markers.rst (the causes of route-16's five lasting
router markers, and the builds route-18 to route-21 with their fixes) and
2026-12-27-strip-route-30.rst (the strip on tuba_interp route-18, route-30
and its ECO stage again as route-30 eco-2). A flat row is
scripts/flat_timing.tcl on the netlists of every level, and a flat TT row gives its setup and hold
at TT. The flow's figures of every tuba_sfg run above up to route-20 eco-4
rest on partition views that were timed without parasitics (hand-off view
timing); the flat rows and the sign-off row on rebuilt views do not.
