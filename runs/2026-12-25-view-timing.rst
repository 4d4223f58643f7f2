==========================================================
Hand-off views timed on their own parasitics
==========================================================

Flat timing of route-20 eco-3 reads hold -20.9 ps at FF from
u_config.gcfg_data[20] to u_gen/config_data[20], while tuba_gen's fast view
(route-9 eco-3) gave that pin a hold constraint of 24.7 ps, where the
partition's own netlist and SPEF give 113.7 ps. Written again from the
routed database with the port delays taken out, the view gave the same
24.7 ps, so the port delays were not the cause. These runs rebuild the
partitions' views from route-9 eco-3 and route-11 eco-3, and the top's from
route-20 eco-3, in a build folder of their own, at 2 threads.

1 Diagnosis
===========

The view writer's session was run again at FF with a report after each
step. The clock is propagated on the routed tree, the SDC has no driving
cell on any port (the clock's included), and write_timing_model replaces
the port delays with its own, so neither the clock nor the SDC was at
fault. The parasitics were. extract_parasitics fills the database, not the
timer, and the session wrote the SPEF view without reading it:

::

   [INFO RCX-0045] Extract 51209 nets, 419749 rsegs, 419749 caps, 556651 ccs
   Found 51211 unannotated drivers.
   === capture clock arrival after extract: 66.432915 77.571335
         12.8    0.0   77.6 ^ config_data[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                       24.0   slack (MET)

With the written SPEF read back after the SDC, the same report gives:

::

   Found 2 unannotated drivers.
   === capture clock arrival after read_spef: 136.275497 158.780457
         16.4    1.6  158.8 ^ config_data[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                  6.1  172.9   library hold time
                        2.3   slack (MET)

The model was therefore timed on pin capacitance alone. Its clock tree
paths read 47.7 to 86.2 ps at FF (rise) against 116.1 to 159.0 ps on
the parasitics, and every constraint and clock-to-output lost most of the
partition's insertion. The two drivers left unannotated are buffers whose
outputs connect to nothing.

A model written with the SPEF read gave 103.4 ps, still 10.3 ps short. It
was the same file, byte for byte apart from its library name, when written
again after unset_timing_derate: write_timing_model drops the SDC's
derates. A small case (one flop behind an input buffer and a three-buffer
clock chain, a second flop on the first buffer, a hand-written SPEF, sta
alone) shows the writer's behaviour in a few lines:

.. table:: Small case, hold constraint of the input at FF (ps)

   ====================================  =========  ==============================
   Session                               Model      Netlist, latest flop
   ====================================  =========  ==============================
   no SPEF, clock propagated             28.2       30.2 (derated)
   SPEF read after the SDC               120.9      127.8 (derated)
   the same, derates unset               120.9      120.9
   the same, clock ideal                 -11.1      -10.3
   the same, BUFx2 on the clock port     152.9      161.4 (derated)
   ====================================  =========  ==============================

The model takes the latest of the two flops for hold, follows the clock's
propagation, and adds a clock driver's delay to every arc, as the writer's
comments already said. The netlist's early clock-to-output is shorter than
its late one even without derates, because the kit's cells give each input
a capacitance range (BUFx12f A: 2.18 to 2.71 fF) and an early path is
timed on its low end; the model holds the late delay alone.

2 Fix
=====

flow/lib/abstract.tcl now reads the SPEF view back after the SDC and
before write_timing_model, and logs the annotation. It then writes every
setup and hold constraint of the model again as the derated timer reads it:
the worst register path from the pin, its data delay less the capture
clock latency plus the setup time, or the reverse plus the hold time. The
clock-to-output and through arcs stay nominal, because a top derates a
model's delay arcs as it does its own cells, while it derates none of its
check arcs. The rewrite stops with an error on a check of a falling clock
edge, a constraint table that is not scalar or a pin without a timed path.

A new check, run by make handoff, times each partition's hand-off netlist
and SPEF in sta at SS, TT and FF (scripts/view_timing.tcl) and compares
setup, hold, clock-to-output and through arcs with the views, by port group,
within 2.0 ps (scripts/check_views.py; tolerance in the integration notes,
section 5.1). make check-views-bad plants one hold arc 3.0 ps short in
tuba_gen's fast view, and the check fails on that arc alone:

::

   views FAIL: tuba_gen at fast, tolerance 2.0 ps, in build/scripts/bad_view
       tuba_gen fast: hold gcfg_data[20] fall: view 110.7 ps, netlist 113.7 ps, -3.0 ps

3 Results
=========

make views rebuilt only the views stage: the stamps of every earlier stage
held, the LEF and SDC views came out the same as before, and the SPEF views
differ only in their date. make handoff then rebuilt the top's views, and
its read-back check, the view check and both planted cases passed. Run on
the old views, the same check fails on 3,664 arcs.

.. table:: Views before and after

   ==============================================  ==============  ==============
   Figure                                          before          after
   ==============================================  ==============  ==============
   tuba_gen FF, gcfg_data[20] hold, fall (ps)      26.1            113.7
   tuba_gen FF, same, SPEF read, no derates (ps)   n/a             103.4
   tuba_gen FF, clock tree path, rise (ps)         47.7 to 86.2    116.1 to 159.0
   Worst constraint against the netlist (ps)       -122.8          0.0
                                                   (tuba_interp
                                                   tw_data[119],
                                                   hold, SS)
   Worst clock-to-output against the netlist (ps)  -178.1          -1.1
                                                   (tuba_gen       (tuba_gen
                                                   scan_out[1],    gsmp_row[4],
                                                   SS)             SS)
   tuba_sfg SS, scn_data[19] hold, rise (ps)       170.2           518.4
   tuba_sfg SS, coef0_q[3] clock-to-output         376.7           881.9
   at 2.88 fF (ps)
   ==============================================  ==============  ==============

The top's own view was as short as the partitions', because its writer
read no parasitics either. make flat-timing was run again on route-20 eco-3
with the rebuilt views (18 minutes with its planted case). Its flat figures read the netlists and
are unchanged; its session on the views now agrees with them at FF:

.. table:: Flat timing of route-20 eco-3, flat against the views (ps)

   ==================  ========  ==============  ==============
   Figure              flat      views before    views after
   ==================  ========  ==============  ==============
   Setup at SS         -46.4     -10.2           -11.3
   Hold at SS          +2.6      +13.3           +6.3
   Setup at FF         +156.8    +165.9          +156.1
   Hold at FF          -20.9     -6.3            -19.0
   Hold TNS at FF      -548.0    -333.8          -485.4
   ==================  ========  ==============  ==============

Sign-off's timing on the rebuilt views (signoff run signoff/tuba_sfg.toml
--only timing -j 2, 3 minutes) now fails slack, where the whole run on the
old views had passed it with setup +3.0 ps and hold +1.9 ps:

::

   fail setup/func/SS: -0.011331 ns (at least 0), u_reset.top_rst_n$_DFF_P_/QN to u_gen/rst_n; 1 of 8441 endpoints miss
   fail hold/func/FF: -0.018987 ns (at least 0), u_config.gcfg_data[20]$_SDFF_PP0_/QN to u_gen/gcfg_data[20]; 76 of 8441 endpoints miss
   fail hold/shift/FF: -0.018987 ns (at least 0), u_config.gcfg_data[20]$_SDFF_PP0_/QN to u_gen/gcfg_data[20]; 76 of 8453 endpoints miss

The hold path's capture is now the view's 113.7 ps (library hold time
0.1137 ns in its report). The strip's sign-off figures and the README's,
which rest on the old views, no longer stand.

4 Open and unchecked
====================

- The views hold the late delay of each arc. Early clock-to-output is up
  to 21.3 ps shorter at SS in tuba_gen and 17.6 ps in tuba_interp, so hold
  at the partitions' outputs read on the views is optimistic by up to that
  much. The check prints this gap and does not fail on it.
- write_timing_model leaves a partition's output net out of its delay
  arcs. With the pin buffers next to the pins that costs at most 1.1 ps;
  in the small case, with a 4 fF output net, the arcs are 5.1 ps short and
  the check fails.
- No partition has a through arc yet. That part of the check was run only
  on the small case, where it compared the arc and failed on the output net
  as above.
- The top's views were rebuilt but are not checked against its netlist.
- The top's hold and setup misses on the views are not repaired here. The
  whole sign-off run on route-20 eco-3 was not repeated.
