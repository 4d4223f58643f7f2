=========
Flow time
=========

A clean ``make signoff`` must end within 6 hours on the 15-core machine.
This record times every stage of the last build of each level from its
logs: tuba_gen route-9 eco-3, tuba_interp route-11 eco-3 and tuba_sfg
route-20 eco-3 (whose first ECO round is eco-2), at the thread counts that
the flow pins (tuba_gen 6, tuba_interp 7, tuba_sfg 8), and their whole
sign-off runs. No stage was run again for it, apart from four sessions on 1
thread: a timed copy of tuba_interp's global-route stage, the strip's
floorplan script, a timing probe on the strip's tree database and a
comparison of routed wires. From the figures, ``make signoff`` now runs as
parallel jobs (section 6).

1 Sources
=========

Each figure comes from one of these sources, named by letter in the tables.

.. table:: Sources of the figures

   ======  ==================================================================
   Letter  Source
   ======  ==================================================================
   Y       Yosys's own end-of-script time
   R       the routers' elapsed-time lines (DRT-0267, GRT-0303)
   T       ``time`` around a make or signoff command, in its log
   F       file times within one make run: a stage's input stamp is written
           as it starts and its log as it ends, and report_stage writes its
           report at a known point inside the stage
   P       a session of the stage's commands on 1 thread (sections 2, 4
           and 5)
   ======  ==================================================================

File times across separate runs are not used. The build folders hold copies,
hard links, rewritten stamps and stages started by hand, and their dates can
mislead by more than the stage itself: route-11's tree database is dated
14:18:15 and its global-route log 15:01:47, but the stage runs in 109 s
(section 4). Until now the flow printed no stage time of its own. Each
session's log now ends with its wall time (``session wall time N s``,
flow.mk), so that the next build gives this table directly.

2 Stage times
=============

The stage times of the three builds are listed below in minutes.

.. table:: Wall time per stage (minutes)

   ========================  ===========  ===========  ===========  =======
   Stage                     tuba_gen     tuba_interp  tuba_sfg     Source
                             6 threads    7 threads    8 threads
   ========================  ===========  ===========  ===========  =======
   synth (1 thread)          0.6          0.2          0.3          Y, F
   floorplan                 0.5          0.4          0.7 (1 th)   F, P
   global                    2.9          1.1          1.4          F
   place                     1.1          0.5          1.4          F
   cts                       3.2          0.9          10.4         F
   groute                    4.5          1.8 (1 th)   6.9          F, P, R
   route                     35.3         25.5         80.2         F, R
   eco insertion             exits        exits        1.5          T, F
   eco plan                  2.5 (est.)   1.7          0.7          F
   eco apply                 24.0         21.8         67.4         F, R
   eco opens and reopen      not yet      not yet      0.3          F
   eco round 2, four steps   exits        exits        40.4         T
   final                     1.3          2.3          0.6          F
   gds                       0.2          0.1          0.2          F
   views                     1.9          1.0 (2 th)   1.3          F
   **flow, synth to views**  **78**       **58**       **214**
   sign-off run              19.1 (-j 6)  16.2 (-j 6)  42.2 (-j 8)  T
   ========================  ===========  ===========  ===========  =======

The strip's flow takes 173 minutes with one ECO round. "exits" marks a step
that the level does not use, which ends in seconds, and "not yet" a step
that the flow did not have when the partition was built. tuba_gen's plan
step has no recorded start, so its figure is an estimate from its extraction
and swaps. The strip's floorplan figure is its script run on 1 thread (44
s). A second whole sign-off run of the strip took 44.6 minutes, and its drc
check ends last, at 2,524 s. The project's scripts on route-20 eco-3 took 21
minutes together on 2 threads: flat-timing 18.0 (slow 5.8, fast 6.2, the
planted slow net 6.1), scan-shift 2.1 to 2.7, four-state 0.04, and vt-share,
bus-plan, partition-ports and check-handoff under 0.1 each.

3 The detailed router
=====================

The detailed router takes 57 of tuba_gen's 78 minutes, 46 of tuba_interp's
58 and 184 of the strip's 214. Its passes, read from the DRT-0267 lines,
are grouped below. A net counts as laid again where its wires differ between
the stage's input and output databases or the net is new. The wires were
compared net by net in a 1-thread OpenROAD session (not committed).

.. table:: Router calls (minutes)

   ======================  ===============  ======  ======  ======  =======  =====
   Call                    Nets laid        Pin     Passes  Passes  Passes   Whole
                           again            access  0, 1    2, 3    4 to 16  call
   ======================  ===============  ======  ======  ======  =======  =====
   tuba_gen route-9        all 51,174       3.8     23.8    6.2     0.8      34.7
   tuba_gen eco-3          94 of 51,209     6.3     14.5    1.2     0.0      22.1
   tuba_interp route-11    all 22,357       0.8     15.2    7.0     1.8      25.0
   tuba_interp eco-3       265 of 22,427    1.0     11.8    6.4     1.6      20.9
   tuba_sfg route-20       all 23,061       1.1     35.5    12.2    30.6     79.6
   tuba_sfg eco-2 (1st)    910 of 23,422    1.8     44.6    7.0     12.1     65.6
   tuba_sfg eco-3 (2nd)    227 of 23,505    0.9     28.1    4.3     5.2      38.6
   ======================  ===============  ======  ======  ======  =======  =====

Every call starts with two passes over every window of the die, whatever it
lays again, and their progress lines advance steadily through the whole pass
as in the route stage. The ECO calls keep more than 96% of the routes, yet their first
two passes take 61% (tuba_gen), 78% (tuba_interp) and 79% to 126% (the strip)
of the route stage's, which laid every net. In OpenROAD 26Q2 detailed_route
has no option that limits a call to a region or to the nets laid again (its
help text was read). A router call therefore costs the strip at least 28
minutes, and the count of calls is what an ECO round costs.

4 tuba_interp
=============

No log shows the interpolator's flow taking four hours. Its stages add to
58 minutes at 7 threads, and 46 of them are the two router calls of section
3, which run at 6.3 to 6.6 of 7 threads in their first passes and leave no
long serial tail. Neither has a step to cut. The route stage's later passes
take 1.8 minutes, and the ECO stage's router lays again the nets of the 70
buffers that its hold and slew repair adds for sign-off.

The global-route stage looks 43 minutes long from route-11's folder. A copy
of its commands up to its last report, in their order and with a clock
around each, ran on the same tree database on 1 thread and gave groute-11's
figures exactly:

::

    probe open_stage                                   12.5 s  (at     12.5 s)
    probe 1 repair_design                               7.3 s  (at     21.0 s)
    probe 1 repair_timing -hold                         3.9 s  (at     28.4 s)
    probe global_route                                 26.3 s  (at     55.4 s)
    probe report_stage groute                           4.0 s  (at     61.0 s)
    probe 2 repair_design                               7.1 s  (at     68.1 s)
    probe 2 repair_timing -hold                         6.8 s  (at     74.9 s)
    probe 2 repair_timing -setup                       26.8 s  (at    103.3 s)
    probe report_stage 5_groute                         4.0 s  (at    109.4 s)
    5_groute   wns    -1.0 ps  tns      -1.0 ps  hold   -0.2 ps  cells 25976

The copy also counted the hold endpoints under the margin before the first
hold repair (3.5 s of the total): 130, of which 56 are scan enable pins.

route-11's own reports of that stage were written 47 s apart (48 s in the
copy), so the stage started at about 15:00 and the 42 minutes before it were
idle. The folder's dates span 14:15 to 19:50 because of two route attempts
in a trial folder that did not finish, a wait of over an hour before
route-11 started at 17:09, and three ECO rounds run by hand.

tuba_gen, not tuba_interp, is the longer partition: 78 minutes, of which 57
in the router. Its pin access takes 3.8 minutes in the route stage and 6.3
in the ECO stage, against 0.8 and 1.0 for tuba_interp with 80% of its
instances. It works on 24,381 pin groups against 13,574, and each costs 2.4
times the processor time. Why was not found.

5 The strip's route and ECO stage
=================================

Route
-----

route-20's router took 79.6 minutes. Its first two passes (35.5 minutes)
run at 7.5 of 8 threads. Passes 4 to 16 then take 30.6 minutes to go from
872 markers to 2, and outside the stubborn-tile passes they run at 1.1 to
1.5 threads: the pass's progress lines jump in a few steps (pass 4, 40%
at 1:24 after 30% at 0:50), so a few windows hold the work while the other
threads wait. In both partitions the same passes take under 2 minutes. The
markers entering pass 4 were mostly end-of-line keep-outs, shorts and
spacing on M2 to M5:

::

    [INFO DRT-0199]   Number of violations = 872.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     60      0     39      0      1      0      4      0
    EOL                  7      0     28      0     36      0     11      0      1      0      2
    Metal Spacing       11      0     86      0     24      0     13      0      4      0      4
    Recheck              2      0      1      0      0      0      0      0      0      0      0
    Short               35      4     84      1     26      1     20      0      5      0      1
    eolKeepOut          39      0     84      0    160      0     63      0      9      0      6

The router writes its report only after its last pass, so where they stood
is not in the logs. route-16's 69 last markers lay mostly in channel 0 around
station 0 (x 200 to 240 um) and at the west pins, and route-20's last two at
(239.38, 115.54) um, also in channel 0. That the passes after the third wait
on those windows is likely but not shown.

ECO stage
---------

The two rounds took 70 and 40 minutes. Each is one router call (65.6 and
38.6 minutes) around 4.3 and 1.8 minutes of insertion, extraction, swaps and
repair. The first round's fourth pass spent 6.5 of its 7.4 minutes on one
window (70% of the pass at 0:47, 80% at 7:15) at 18.9 GB. The second round
laid 227 nets again and still spent 28.1 minutes on its first two passes.

Tree stage
----------

The strip's tree stage takes 10.4 minutes, 9.6 of them before its tree
report. Its branch balance (balance_clock_tree and tune_branch in the
strip's clock file) runs estimate_parasitics -placement on the whole strip
after each pad that it tries, and then reads the arrivals. On the strip's
tree database on 1 thread one estimate took 2.5 to 2.8 s and the arrival of
100 clock pins 1.9 s after it. The stage's log holds 76 arrival reports and
22 pad changes, besides the trials that it took back.

6 Schedule
==========

With every level's stages as in section 2, the schedule below fits the 6
hours. The partitions are built side by side at their pinned 7 and 6
threads, with the strip's synthesis on one more core. tuba_interp's
sign-off runs as soon as its views exist, and tuba_gen's once its views exist
and tuba_interp's run has ended, so that no two run at once. The strip's flow
starts once both partitions' views exist. The strip's sign-off and the project's scripts run
side by side at the end.

.. table:: make signoff, one ECO round at the strip (minutes from the start)

   =====================================  =======  =====  ===========
   Job                                    Threads  Start  End
   =====================================  =======  =====  ===========
   tuba_interp flow, synth to views       7        0      58
   tuba_gen flow, synth to views          6        0      78
   tuba_sfg synthesis                     1        0      0.3
   tuba_interp sign-off                   6        58     74
   tuba_gen sign-off                      6        78     97
   tuba_sfg flow, floorplan to hand-off   8        78     251 (291)
   tuba_sfg sign-off                      8        251    296 (336)
   project's scripts                      2        251    272 (312)
   =====================================  =======  =====  ===========

The figures in brackets are for two ECO rounds. At most 14 cores are busy
(7, 6 and 1 at the start, then 8 and 6). The run ends after 4.9 hours with
one round and 5.6 hours with two, against about 7.5 hours for the serial
recipe that ``make signoff`` had until now.

.. table:: make signoff before and after

   ===========================  =================  =============
   Recipe                       Strip ECO rounds   Estimate (h)
   ===========================  =================  =============
   serial (until now)           2                  7.5
   parallel jobs                2                  5.6
   parallel jobs                1                  4.9
   ===========================  =================  =============

The serial figure adds the stages of section 2, the three sign-off runs at
their measured -j 6 and -j 8 times and the scripts. The old recipe let each
sign-off run take every core, which was not timed.

What make does
--------------

``make signoff`` clears the failure marks and runs ``make -j 4
signoff-all`` (SIGNOFF_JOBS). signoff-all needs signoff-tuba_sfg and
signoff-scripts, and signoff-tuba_sfg needs both partitions' runs and the
hand-off. signoff-tuba_gen waits for signoff-tuba_interp by an order-only
prerequisite. The hand-off now also needs the strip's synthesis, so that it
runs at the start. Each sign-off run gets its cores from SIGNOFF_CORES_LEVEL
(6, 6 and 8), where the command's default is every core. A job that fails
leaves a mark in build/signoff_failed and stops no other, and signoff-all
fails on any mark or on a missing folder. Both cases were seen to fail with
the jobs' prerequisites held back (make -o) and the command replaced by
false. The stage scripts are unchanged, and a stage's threads still come from
FLOW_THREADS_LEVEL.

``make -n signoff`` from an empty build folder ends with exit 0 and writes
nothing. It lists the jobs in this order:

#. tuba_interp's stages, views and sign-off run (-j 6)
#. tuba_gen's stages, views and sign-off run (-j 6)
#. the strip's synthesis
#. the hand-off's sub-make with the strip's stages up to its views
#. the hand-off check and the strip's sign-off run (-j 8)
#. the six scripts and the final check

Under -n no file is written, so the sub-make lists the partitions' stages
once more below the strip's, whose views depend on theirs. In a run they
exist by then.

Memory
------

The router's peaks are 16.1 to 16.5 GB for tuba_interp, 17.7 to 18.7 GB for
tuba_gen and 17.1 to 18.9 GB for the strip. Both partitions' routers run at
once for about 37 minutes of the first phase, with 34 to 35 GB together, so
other work on the 47 GB machine must stay under about 12 GB then.

7 Proposed cuts
===============

The cuts below act on the causes above. None of them is in this branch,
because the files that they change belong to other work in progress.

.. table:: Proposed cuts

   ==  ==============================  ===========================  ===========
   #   Change                          Cause                        Saving
   ==  ==============================  ===========================  ===========
   1   one ECO round at the strip      each router call costs two   40 min
       (eco_rounds in the strip's      whole-die passes, 28.1 min
       ECO settings, worked on         for the second round's 227
       elsewhere)                      nets
   2   write the router's markers      passes 4 to 16 of route-20   up to 25
       every pass (-drc_report_iter    run on 1 to 1.5 threads,     min, after
       _step 1 in detail.tcl), then    likely on a few crowded      the map
       relieve the windows that hold   windows in channel 0
       them in the strip's floorplan
   3   the same map for the strip's    one window held 6.5 min of   about 6 min
       ECO router                      round 1's fourth pass
   4   estimate the strip's            a whole-strip estimate and   several of
       parasitics once in the branch   timing update per pad        the 9.6 min
       balance and let the estimator   trial, 4.4 s on 1 thread
       update the changed nets, if
       the arrivals agree with a
       full estimate
   5   read why tuba_gen's pin access  6.3 and 3.8 min, 2.4 times   up to 5
       costs more than the others'     the others' per pin group    min on the
                                                                    first phase
   ==  ==============================  ===========================  ===========

With cut 1 the schedule ends after 4.9 hours, and cuts 2 and 4 would bring
it near 4.4 hours. Cut 5 shortens the first phase only while tuba_gen is the
longer partition. The thread pins could also change (tuba_gen is the longer
partition and runs its router at 4.8 to 5.6 of 6 threads), but a new pin
changes placement and routing, so it would need new recorded runs and is
not proposed.

8 Partition builds of the feedthrough flow
==========================================

Both partitions were built again from the floorplan once every stage
counted the level's constraints among its inputs, side by side at their
pinned thread counts, with the stages' own wall-time lines. tuba_gen's
route-11 gave the same final database as route-10 (equal checksums, so its
layout was not streamed again), and its whole sign-off run passed in 20.3
minutes at 6 cores. tuba_interp's route-17 gave route-16's databases
through the route stage, and its ECO stage was stopped after 142 minutes in
its third marker pass. route-18 carries the fixes of the interpolator route
markers record.

.. table:: Wall time per stage of the partition builds (minutes)

   ========================  ============  ===========  ===========
   Stage                     tuba_gen      tuba_interp  tuba_interp
                             route-11      route-17     route-18
                             6 threads     7 threads    7 threads
   ========================  ============  ===========  ===========
   floorplan                 0.5           0.4          0.4
   global                    2.9           1.2          1.3
   place                     1.0           0.5          0.4
   cts                       3.2           1.5          1.3
   groute                    3.8           2.6          1.9
   route                     29.4          74.8         17.7
   eco plan and insertion    1.6           0.8          1.2
   eco apply                 18.5          over 142     36.8
   eco opens and reopen      0.3           n/a          0.1
   final                     1.1           n/a          0.8
   gds                       reused        n/a          0.1
   views                     7.1           n/a          3.8
   **flow, synth to views**  **about 70**  n/a          **66.1**
   sign-off run              20.3 (-j 6)   n/a          15.8 (-j 6)
   ========================  ============  ===========  ===========

The two partitions now take about 70 minutes side by side, where section 6
planned with the longer tuba_gen at 78. route-18's ECO stage still spends
most of its 36.8 minutes in two marker passes, each a whole router call,
for the markers at two bank pins. The strip was not built on these
partitions, so the strip's part of the schedule is still section 6's
estimate.

9 Not run or not checked
========================

- ``make signoff`` was not run. Its schedule is an estimate from the stage
  times above, which come from runs beside other work on the machine.
- The partitions' ECO opens and reopen steps were added after their builds
  and were not timed on them. On the strip they take 0.3 minutes.
- The sign-off runs' memory was not read, nor how their time changes with
  the cores that they get.
- The markers' places in route-20's passes 4 to 16 are not in the logs, so
  the cause of cut 2 is not shown.
- Whether the estimator updates the strip's pad nets without a whole
  estimate (cut 4) was not tried.

10 Builds of tuba_interp route-19 to route-21 and the strip's route-30
======================================================================

From their logs (session wall times), with other runs beside them:

.. table:: Stage times of the later builds (minutes)

   ==========================  ==============  ==============  ==============
   Stage                       tuba_interp     tuba_interp     tuba_sfg
                               route-20,       route-21,       route-30,
                               7 threads       7 threads       8 threads
   ==========================  ==============  ==============  ==============
   floorplan to global route   8.1             the same files  21.1
   route                       30.2 (a)        the same file   44.3
   ECO stage                   16.3 (apply)    21.0            44.1
   final, stream and views     about 5         6.7             about 3
   synthesis to views          62.4            27.4 (b)        121 (c)
   whole sign-off run          22 (-j 6)       22 (-j 6)       74 (-j 8)
   ==========================  ==============  ==============  ==============

(a) 15.3 minutes of router time; the session was held stopped for 13.8
minutes while another build's ECO router ran, for memory. (b) From the ECO
stage on, on route-20's routed database. (c) Floorplan to hand-off, with
make handoff's checks.

The strip's route and ECO stage took 44.3 and 41.6 minutes (apply step),
against 80.2 and 67.4 for route-29 in section 2. These runs overlapped one
another, so their times are upper bounds for the schedule of section 6,
which they would shorten; the schedule was not run.
