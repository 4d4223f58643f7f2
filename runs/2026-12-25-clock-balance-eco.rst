==========================================================================
Top: the clock balanced again in the ECO stage, and a second ECO round
==========================================================================

These runs are ECO variants on route-20's routed database (branch
eco-balance), with the final partition views of tuba_gen route-9 eco-3 and
tuba_interp route-11 eco-3, at 8 threads. Flat timing is the project's
script (make flat-timing), which reads both levels' netlists and SPEF.

1 What flat timing showed on route-20 eco-1
===========================================

Flat timing on route-20 eco-1 read setup -118.2 ps at SS and hold -42.1 ps
at FF, against -38.8 ps and +1.2 ps on the partitions' views. The worst 400
setup endpoints in the flat run (the script's loading, with a report of
the failing endpoints added, run by hand) are all west inputs to the
ingress and reply registers: scn_data[*], rst_n and rpl_ready. Their input
delay counts from the mean clock arrival of the registers that the timer
holds (sign-off's at_mean_arrival): flat, that mean takes in the
partitions' registers and sits at 815.6 ps at SS; on the views it takes in
the top's alone and sits at 710.6 ps. The worst hold path in flat runs from
u_config.gcfg_data[20] (clock at 450.2 ps at FF) to
u_gen/config_data[20] (610.5 ps).

The script's table of mean register arrival per level says why:

.. table:: Mean register clock arrival at SS, flat (ps)

   ==================  ======  ======  =========  =========  =========  =========
   Run                 top     u_gen   u_interp0  u_interp1  u_interp2  u_interp3
   ==================  ======  ======  =========  =========  =========  =========
   route-20 (route)    705.7   810.2   798.1      805.2      800.4      774.6
   route-20 eco-1      665.5   769.2   757.6      767.1      774.7      748.8
   route-20 eco-2      741.2   778.8   801.1      780.0      775.9      765.9
   ==================  ======  ======  =========  =========  =========  =========

The route row is the flat script run by hand on route-20's routed netlist
and the route stage's extraction, before the ECO stage. Two causes stand
out:

- The tree stage counts a partition's insertion as the middle of its view's
  shortest and longest clock tree paths: 97.3 and 182.1 ps for tuba_interp
  at SS, a middle of 139.7 ps. The shortest is the SRAMs' clock buffer,
  which the partition aims ahead of its registers. By the partition's own
  routed netlist and parasitics, its registers' mean arrival is 208.9 ps
  from its clock pin (late, SS) and 117.6 ps (early, FF); tuba_gen's is
  215.4 and 129.5 ps (flow/lib/insertion.tcl on route-11 eco-3 and route-9
  eco-3). So at the route stage the partitions' registers came 69 to 105
  ps after the top's.
- The ECO stage's threshold swaps took every output pin on a failing path,
  and a path's pins run back through its launch clock. 18 of route-20
  eco-1's 34 swaps were clock buffers: the run from the clock pin, the
  H-tree's root, its west repeater and first and second nodes, the west
  leaf, the west pads and head and the west local tree. In flat timing they
  moved the registers behind the tree's west half (the top's, u_gen's,
  u_interp0's and u_interp1's) 38 to 41 ps earlier, and u_interp2's and
  u_interp3's, behind its east half, 26 ps earlier.

2 Changes
=========

- The swaps take only the data part of a path, from the startpoint on
  (eco_swap_clock 0 for the strip).
- An insertion step at the start of the ECO stage reads each partition's
  mean register insertion from its routed netlist and parasitics with sta,
  one corner a session (flow/lib/insertion.tcl), and the apply step
  balances the tree again on the route stage's extraction, before any
  repair (flow/lib/eco_balance.tcl): each branch (a partition's clock pin,
  the head of a local tree, a top clock gate) takes out or adds the count
  of pads that brings the worse of its SS and FF misses nearest the mean
  arrival of the top's 3,766 registers, where that gains 5 ps. A pad takes
  28.0 ps at SS and 14.1 ps at FF (median of the tree's 85).
- A level may run a second round of the whole stage on the first round's
  result (eco_rounds 2, the strip), so that its swaps and repair read the
  extraction of the first round's own routes and buffers.

On route-20 the balance took 2 pads from u_gen, u_interp1 and u_interp2, 1
from u_interp0 and u_interp3, 1 from each of three lane tile gates, eight
reply entry gates and the heads of the west, lane 0 and lane 2 trees, and
added 1 in front of each of the two parser gates; the other 17 branches
kept theirs.

3 route-20 eco-2: the first round alone
=======================================

The stage took 71 minutes (insertion 1 minute). Repair added 20 slew
buffers and 349 hold buffers; the router laid 668 nets again and its
passes went from 2,016 markers after the first to none (route-20 eco-1 kept
the route stage's own marker). The opens step found no open net.

.. table:: route-20 eco-2 against eco-1

   ===============================  ==============  ==============
   Figure                           eco-1           eco-2
   ===============================  ==============  ==============
   Setup at SS, flow (ps)           -38.8           -76.0
   Hold at FF, flow (ps)            +1.2            -13.2
   Router markers                   1               0
   Flat setup at SS (ps)            -118.2          -112.1
   Flat setup TNS at SS (ps)        -3,986.3        -982.4
   Flat hold at FF (ps)             -42.1           -20.9
   Port registers from the mean     101.9 (SS)      67.1 (SS)
   Level means spread at SS (ps)    99.5            64.9
   tuba_gen gsmp_valid top part     613.2           557.9 (SS, at most 577.9)
   tuba_gen rst_n top part          206.8           290.8 (at most 200.0)
   ===============================  ==============  ==============

The flow's figures are its extraction at final; the flat ones are make
flat-timing's. The worst setup path at final is again scn_data[19]: its
input buffer input5318, a BUFx2, now drives 53.1 fF at 355.8 ps of slew,
where the round's slew repair had read 41.2 fF on the route stage's
extraction. The worst hold paths at final end on the parser's SI pins,
behind the parser gates' new pad, which the round's hold repair read
without parasitics on the pad's nets. In flat timing the partitions'
registers still come 25 to 60 ps after the top's: the balance foresaw the
arrival at a partition pin from the delays of the pads that it took out,
and the leaf then drives the longer wire to the pin itself.

4 route-20 eco-3: both rounds
=============================

The flow at this commit builds eco-3: the first round is eco-2, and the
second round runs the stage again on it. Here the first round came from
make with the flow of commit f521439, which has no second round and is the
same as this commit's first round, and the second round's four steps were
run by hand with the recipe's commands, at 8 threads, in 40 minutes. The second round's plan read -76.0
ps on its extraction of the first round's routes and made 33 swaps, none on
the clock (-48.1 ps); its slew repair found 7 nets over the limit and put 2 buffers
on them, one of them (wire7716) on the net from input5318 to
u_ingress.beat_data[19], and hold repair added 81 buffers. The router laid 164 nets again, and its
passes went from 311 markers to none; no net was open.

.. table:: route-20 eco-3

   ===============================  ==============  ==============  ==============
   Figure                           eco-1           eco-2           eco-3
   ===============================  ==============  ==============  ==============
   Setup at SS, flow (ps)           -38.8           -76.0           -10.2
   Hold at FF, flow (ps)            +1.2            -13.2           -0.6
   Setup at SS, sign-off (ps)       -13.1           not run         +3.0
   Hold at FF, sign-off (ps)        -6.7            not run         +1.9
   Router markers (sign-off)        1               0 (router)      0
   Flat setup at SS (ps)            -118.2          -112.1          -46.4
   Flat setup TNS at SS (ps)        -3,986.3        -982.4          -813.4
   Flat hold at FF (ps)             -42.1           -20.9           -20.9
   Port registers from the mean     101.9, 72.5     67.1, 68.0      67.2, 68.0
   (SS, FF; ps)
   SLVT share of the top's cells    6.7%            not run         6.5%
   ===============================  ==============  ==============  ==============

The whole sign-off run on eco-3 (signoff run --record, 8 cores, 42
minutes) ends SIGNOFF OPEN: 28 checks pass, drc on the 429 of 2,142
windows that the command draws, lvs, ir (1.80% VDD, 1.78% VSS), levels and
the function checks among them, and electrical stays open. A first whole
run, 45 minutes, had read 16.2 mW of power for the strip and failed
levels, because the partitions' own sign-off runs were not in its build
folder, and it failed slack and routing on their pending rows, under which
nothing failed; it was run again with those runs in place, and only the
second is recorded. The rows are gone: setup +3.0 ps at SS and hold +1.9 ps
at FF in the functional mode (+16.2 ps at SS and +3.8 ps at FF in shift
mode), and no router marker. The hops' slew is as before: 283 pins over at
SS, 214 at TT and 168 at FF, worst 0.533 ns at bus_repeater_448/A. The
project's scripts on eco-3: scan shift passes through every chain at every
level, partition-ports passes (152 ports), vt-share gives 6.5% SLVT at the
top, and bus-plan fails as on eco-1, on the two station nets
g_lane[0].u_station.tw_in_data[73] (34 um for a span of 20 um) and
tw_in_data[89] (43 um for 29 um); every hop is within its limit.

Flat timing still fails at both corners. Setup at SS is -46.4 ps, on the
west inputs, whose input delay counts from a mean that flat timing takes
over all 21,153 registers, and the partitions' registers still come 25 to
60 ps after the top's (table in section 1): the balance foresaw a
partition pin's arrival from the delays of the pads that it took out, and
the leaf then drives the longer wire to the pin itself. Hold at FF is -20.9
ps from u_config.gcfg_data[20] to u_gen/config_data[20]. In tuba_gen alone
that path is met by 2.3 ps, with its capture clock 158.8 ps after the pin
at FF and 51.1 ps of data delay inside, which give a hold constraint of
113.8 ps at the pin; tuba_gen's fast view (route-9 eco-3) gives that pin a
hold constraint of 24.7 ps. So the views hide that miss from the top's
repair and from sign-off. Why the view's constraint is short was not found:
written again at FF from tuba_gen's routed database, in a session of its
own, the view gives the same 24.7 ps with the constraints' port delays
taken out as with them in.

The partitions were signed off again with the flow of commit c3b55cb,
whose ECO stage changes nothing for them by default: tuba_gen (19 minutes)
and tuba_interp (16 minutes), at 6 cores each, give SIGNOFF PASS with 28
checks each, and the figures that they wrote to runs/signoff.csv are the
ones already there.

Excerpts of eco-3's reports (the worst setup and hold paths of the sign-off
run, flat timing's summaries, the bus plan's, and the global router's
congestion table with the floorplan's utilization) are in
runs/excerpts/route-20-eco-3, made by scripts/excerpts.sh.

5 Open
======

- Flat timing: the partition branches' arrival after the balance, and the
  views' hold constraints at tuba_gen's inputs.
- The bus plan's two station nets and the hops' slew, as in the route-20
  record.
