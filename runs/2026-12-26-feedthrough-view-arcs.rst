==========================================
Feedthrough arcs in the partitions' views
==========================================

make check-views failed on tuba_interp route-15 eco, the first interpolator
build with feedthrough lanes. Its through arcs were 2.0 to 2.7 ps short of
the netlist at every corner and its ist_underrun clock-to-output 2.1 to 2.5
ps short at SS, where route-11 eco-3 had passed. These runs rebuild only the
views stage of tuba_interp route-15 eco and tuba_gen route-10 eco, from
copies of their final databases in a build folder of their own, at 2
threads.

1 Diagnosis
===========

The failing lines of the hand-off build:

::

   tuba_interp slow: through ft_east_out[50] rise: view 25.1 ps, netlist 27.8 ps, -2.7 ps
   tuba_interp slow: clock_to_output ist_underrun rise: view 352.9 ps, netlist 355.4 ps, -2.5 ps

Both sessions read the functional constraints without drivers, so the input
slew is 0 in the writer and in the check alike (0.59 ps at the repeater's
input after the pin's net). The delay arcs are nominal in both, and the
check takes the late rise and fall figures on each side, so neither the
drivers nor the derates nor the edge selection were the cause. Timed alone
in sta at SS, the lane's path is:

::

   2.575    0.000    0.000  576.063 v ft_east_in[50] (in)
            0.593    0.187  576.250 v east_lane[50].u_feedthrough.u_repeater/A (BUFx12f_ASAP7_75t_L)
  25.571   28.716   22.123  598.373 v east_lane[50].u_feedthrough.u_repeater/Y (BUFx12f_ASAP7_75t_L)
           32.577    5.484  603.857 v ft_east_out[50] (out)

   Pi model C2=0.1389 Rpi=0.2315 C1=25.4323, Ceff=17.6561

The output net from the repeater to the pin has 0.57 fF but 233 ohm in its
SPEF. Into the 25 fF load of a feedthrough output it costs 5.5 ps of wire
delay and shields the repeater (Ceff 17.7 of 25.6 fF). write_timing_model
times a delay arc to the driver's output into a lumped load, so the view's
arc is the input net and the repeater alone, and it writes the output net's
capacitance as the pin's capacitance (0.5712 fF). A top that instantiates
the view reads the table at its load plus that capacitance, which a small
sta top on the view shows:

::

   Net eout[50]
    Pin capacitance: 25.5712
   Driver pins
    u/ft_east_out[50] output (tuba_interp) 0.5712
   ft_east_in[50] ^ -> ft_east_out[50] ^
     total_output_net_capacitance = 25.5712

The check read the table at the external load alone. There were therefore
two causes. The check read every delay arc at the wrong load, which made
ist_underrun (0.84 fF of output net) 2.2 ps short and tuba_gen gsmp_row[4]
(0.33 fF) 1.1 ps short before. The view left out the output net, which
costs the feedthroughs 2.4 ps at the right load. Run with only the check
fixed, on the same views, the check still fails on the feedthroughs:

::

   tuba_interp  ft_east_out    slow     through              25.3     27.8   -2.4  ft_east_out[50] rise
   tuba_interp  ist_underrun   slow     clock_to_output     355.1    355.4   -0.3  ist_underrun rise

While the fix was tried, set_load after read_spef was found to have no
effect on a net that was already timed. The timer keeps the net's reduced
parasitics, so ft_east_out[50] read 27.8 ps at every load from 0 to
25 fF, and 34.4 ps at 45.5 fF, where the SPEF read again after the load
gives 12.7, 27.8 and 38.5 ps.

2 Fix
=====

scripts/check_views.py reads a view's delay table at the netlist's load
plus the pin's capacitance in the view, as a top reads it.

flow/lib/abstract.tcl times every delay and transition table of an output
again after the check arcs are rewritten. The derates are unset, each
output port is loaded with the table's load point less the pin's
capacitance, the SPEF view is read again, and each arc takes the late
delay to the pin (from the clock for a clock-to-output arc, from its input
for a through arc) and the pin's late slew. This is repeated for each of
the seven load points. The rewrite stops with an error on a delay arc of
another type, on tables of one pin with different load points and on an
arc without a timed path. The first run of the writer on the strip's final
database stopped there:

::

   Error: abstract.tcl, 296 build/tuba_sfg/views/tuba_sfg_slow.lib: no timed path from core_clk to scan_out[11]

The strip's functional constraints put a setup false path on scan_out,
which write_timing_model disregards and the timer does not. The writer now
drops the setup exceptions at the outputs before it times the delay arcs.
The partitions' constraints have no exception at an output, so their views
do not change with this. The views stage takes 94 to 101 s per corner for
tuba_interp and 160 to 173 s for tuba_gen, against 33 to 51 s before, on a
loaded machine. Tolerance and planted case are unchanged.

3 Results
=========

make abstract-tuba_interp abstract-tuba_gen FLOW_THREADS=2 ran only the
views stage (the stamps of every earlier stage were compared first and
held). The LEF and SDC views came out the same as the hand-off's. With the
hand-off copy step of make handoff for the two partitions, make check-views
passed and make check-views-bad failed on its planted arc alone:

::

   views PASS: tuba_gen tuba_interp at slow typical fast, tolerance 2.0 ps, in build/handoff
   views FAIL: tuba_gen at fast, tolerance 2.0 ps, in build/scripts/bad_view
       tuba_gen fast: hold gcfg_data[20] fall: view 110.7 ps, netlist 113.7 ps, -3.0 ps

.. table:: Worst delay arc against the netlist (ps)

   ========================================  ==========  ==============  ==========
   Arc                                       before      check fixed     after
   ========================================  ==========  ==============  ==========
   tuba_interp ft_east_out, SS               -2.7        -2.4            -0.6
   tuba_interp ft_east_out, TT               -2.4        -2.2            -0.7
   tuba_interp ft_east_out, FF               -2.4        -2.3            -0.6
   tuba_interp ft_west_out, SS               -2.1        -2.0            +0.2
   tuba_interp ist_underrun, SS              -2.5        -0.3            0.0
   tuba_gen gsmp_row, SS                     -1.1        -0.2            0.0
   Arcs over the tolerance, SS, TT and FF    55, 22, 12  21, 7, 6        0, 0, 0
   ========================================  ==========  ==============  ==========

The -0.7 ps left at ft_east_out[163] is the timer's own: the lane's delay
steps by 0.8 ps where the total load crosses 23.04 fF, a load point of the
BUFx12f's table (25.70 ps at 22.73 fF of external load, 26.53 ps at
23.00 fF), and the view's line from 23.04 to 46.08 fF passes under the
step. The output transitions were compared once at SS, outside the check,
with the pins' late slews at the constraints' loads: before, the views were
up to 7.1 ps short (ft_east_out[50], fall) and 1.0 ps at ist_underrun,
after they are within 1.1 ps (ft_east_out[163], rise, the same step).

4 Open and unchecked
====================

- The check does not compare transitions. They were compared once, at SS,
  by hand.
- The views' tables have no input slew. They are timed at 0 ps, because
  the writer's constraints have no drivers. With the constraints' BUFx8
  at ft_east_in[50] (12.8 ps at the pin) the netlist's through delay at SS
  is 31.3 ps against the view's 27.8 ps, so a top reading the view is
  optimistic by about 3.5 ps per lane crossing, more with the slower edge
  of a half hop. The check times the same driverless case and cannot see
  this.
- tuba_sfg's views were not rebuilt into a hand-off, and the top's
  models are not checked against its netlist. The writer was run again on
  the strip's final database (route-27 eco) at SS only, on the new
  partition views, and completed. Its delay arcs read 0.1 to 4.7 ps longer
  than the hand-off's at 2.88 fF (scan_out[6], fall, the most).
- The partitions' views were built before the writer dropped the
  exceptions at the outputs. tuba_interp's slow view, written again with
  that change, is the same file byte for byte. Its other corners and
  tuba_gen's views were not written again.
- The hand-off folder itself was not rebuilt, and flat timing and
  sign-off were not run on the new views.
