==========================================================
Interpolator: port reference, tree mending and load slew
==========================================================

route-15 eco of tuba_interp ended its whole sign-off run OPEN on four items:
hold at FF (-5.6 ps, icfg_elem[2] to u_input.config_element[2]), port
register skew at SS (46.6 ps against 44.45 ps), one clock pin's slew at TT
(71.3 ps against 60 ps) and two pins' slew at SS (326.3 and 323.5 ps against
320 ps). This record finds the cause of each on copies of route-15's
databases, in sessions of the flow's own setup, and follows the fixes
into route-16: the same netlist, floorplan and placement (route-15's stage
results and stamps copied), rebuilt by ``make gds-tuba_interp
abstract-tuba_interp FLOW_THREADS=7`` from the tree stage. route-16 reached
the routed database; its ECO stage, final database, views and sign-off run
were not made (section 4).

1 Causes
========

1.1 Hold at FF: the port budgets' reference
-------------------------------------------

Every port budget counts from the register whose clock arrival lies
nearest the mean (at_mean_arrival), and the constraints pick that register
when they are read. Each stage of the flow reads them in open_stage, before
it has any parasitics, so the final stage picked its reference on a clock
without wires and kept it after the SPEF was read. Sign-off reads the SPEF
first. The same path, timed in one session of the flow's setup on
route-15's final database and SPEF, in both orders:

.. table:: icfg_elem[2] to u_input.config_element[2]/D, hold at FF

   ==========================  ================================================  ==============  ===========
   Session                     Reference register                                Reference (ps)  Slack (ps)
   ==========================  ================================================  ==============  ===========
   flow order (SDC, SPEF)      bank_macro[0].pair.u_read_control.column_base[1]  143.3           +12.0
   SPEF, then SDC              u_output.coef_q[5]                                127.3           -4.0
   SPEF, SDC, SPEF again       u_output.coef_q[5]                                127.3           -4.0
   sign-off (FF alone)         u_lane.component[1].saved_6[110]                  125.7           -5.6
   ==========================  ================================================  ==============  ===========

The mean register arrival at FF is 135.4 ps, and the flow's reference was
clocked at 154.6 ps (midway between early and late), 19.2 ps after it. The
capture register is clocked at 183.4 ps in every session. The last 1.6 ps
are sign-off's own extraction and its choice at one corner. The ECO stage
read its constraints in the same order, so its hold repair (to 12 ps) was
made against the late reference too and left the 36 input paths short.

1.2 Port skew at SS: the west branch and the clock's layers
-----------------------------------------------------------

The tree builder's last level put 18 leaves on clkbuf_3_1__f_core_clk_regs
(x 2 to 58 um, y 87 to 145 um, 165 um of clock wire), where the other seven
branch buffers drive 9 to 13. Its leaves at the west edge (clkbuf_leaf_10,
11, 12 and 1) hold the input registers of u_address and u_input. On the
final SPEF at SS their inputs arrive 20 to 27 ps after the branch buffer's
output (183.1 ps), their own delay is 51 to 56 ps against 40 to 46 ps
elsewhere, and their registers are clocked at 257 to 272 ps (late) against
205 to 214 ps on the branches near the middle.

The flow estimates clock wires as M5 (set_wire_rc -clock -layer M5, 19 ohm
per um), while route-15's clock nets, free to use M3 since this partition's
M5 is blocked over the lanes' rows, carry no M5 at all. From the final DEF::

   clknet_3_1__leaf_core_clk_regs M2:0.6 M3:93.0 M4:72.0
   clknet_1_0_0_core_clk_regs M2:1.4 M3:52.8 M4:87.5
   clknet_leaf_12_core_clk_regs M2:22.3 M3:20.1 M4:10.4

M3 has 36 ohm per um. So the tree stage read the branch's farthest leaf
25.3 ps after the mean register where sign-off read 46.6 ps for
u_address.turn_select[15], and nothing in the flow looked at the branch
again. route-11, with the clock on M4 and M5, read 26.0 ps.

1.3 Clock slew at TT: a register 97 um from its leaf
----------------------------------------------------

The tree builder reported a clustering solution of size 20 and diameter
40 um (CTS-0204), yet clknet_leaf_20_core_clk_regs joined
u_input.tile_data[93] (x 0.4 um, y 125.2 um) to 14 registers at x 78 to
113 um, 97 um (pin to pin, Manhattan) from its buffer at (86.8, 114.3) um.
A scan of every leaf of route-15's tree database found three more leaves
with registers 41.7 to 44.6 um from their buffer (clknet_leaf_23, 29 and 30)
and none other over 40 um. Why the tree builder's clustering let these
through was not traced into the tool.

1.4 Slew at SS: a long net that repair judges by its driver
-----------------------------------------------------------

place1739/A and channel_fanout_307/A are two of the three loads of net1740,
which placement repair's BUFx2 place1740 drives over 77 um along the south
edge of the lanes' rows (y 86.4 um, loads at x 109, 149 and 161 um). On the
route stage's extraction, in a session of the flow's setup::

   slew place1739/A              slow  316.5
   slew channel_fanout_307/A     slow  314.1
   slew place1740/Y              slow  193.1

so both loads were over the ECO stage's target of 288 ps (its 10% slew
margin). repair_design -slew_margin 10 on that database and extraction
found 25 violations, inserted 23 buffers and left net1740 as it was, also
with set_max_transition 320 on the design, so it evidently judges this net
by its driver's slew. The ECO's routes then added 0.8 fF to the net (26.8
to 27.6 fF), and the final stage and sign-off read 326.3 and 323.5 ps.

2 Fixes
=======

All of them are in tuba_interp's own files, or are asked for by a proc or a
setting that only tuba_interp defines, so the other levels run as before.

- Port reference (flow/tuba_interp/clock.tcl, refresh_port_reference): the
  tree, global-route, ECO and final stages call it once their parasitics
  are in (an estimate or the stage's SPEF). It reads the constraints again,
  and then the parasitics again, because a load set by the constraints is
  timed wrongly until they are read again. Each call logs the reference it
  chose.
- Tree mending (mend_clock_tree, called by flow/lib/clock.tcl after the tree
  builder and before the SRAM pins are hung): clock wires are estimated on
  M3 and M4 (clock_wire_layers) in the tree stage and in every estimate
  after it; every register farther than the cluster diameter from its leaf
  buffer moves to the nearest leaf buffer of the same tree; and the branch
  whose farthest leaf is clocked more than 20 ps after the mean register
  (branch_late) is hung one level up, on the net in front of its parent
  buffer, where that brings it nearer the mean.
- Load slew (flow/lib/eco_repair.tcl, asked for by eco_load_slew_sizing in
  the new flow/tuba_interp/eco_settings.tcl): after repair_design, the
  buffer driving any standard-cell input over the slew target gets the next
  drive (BUFx2, BUFx3, BUFx4, BUFx6f, BUFx8, BUFx12f), for up to three
  rounds. On route-15's route database and extraction it sized 14 buffers
  in 5 s, and place1739/A read 278.9 ps (place1740 as BUFx3).

The hold margins are unchanged (15 ps in the flow, 12 ps in the ECO stage).

3 route-16
==========

The tree stage logs::

   clock: u_input.tile_data\[93\]$_DFF_P_ moved from clkbuf_leaf_20_core_clk_regs (96.6 um) to clkbuf_leaf_11_core_clk_regs (21.3 um)
   clock: 9 registers moved to a nearer leaf
   clock: clkbuf_3_1__f_core_clk_regs drives 18 leaves, farthest +30.0 ps from the mean
   clock: clkbuf_3_1__f_core_clk_regs hung on clknet_1_0_0_core_clk_regs, farthest leaf +30.0 ps before and +16.5 ps after

and the farthest register from its leaf buffer is 40.8 um
(clknet_leaf_30, after the tree stage's legalization). On the global-route
estimate, in a session of the flow's setup on each stage's database, the
port registers lay within 37.2 ps of the mean at SS and 39.3 ps at FF
(groute-15: 50.5 and 44.5 ps, u_input.config_column[6] in both).

The global-route stage read -0.8 ps and hold -5.2 ps (groute-15: -1.5 and
+0.3 ps, the latter against the late reference), with no overflow. The
detailed route left 5 markers after 16 passes (route-15: none after 9).
The ECO stage's plan step, on the route stage's extraction with the
reference read again, logs::

   reference: port budgets count from u_lane.point_5[1][9]$_DFF_P_/CLK (build/tuba_interp/5_eco_before.spef)
   5_route    wns    -4.1 ps  tns     -13.7 ps  hold    4.7 ps  cells 95587

and its apply step sized 6 buffers for their loads' slew and reached hold
+9.0 ps before it was stopped in its incremental route. A session of the
flow's setup on route-16's route database and that extraction (SPEF read
before the constraints, as sign-off does) reads the figures in the table
below. route-15's column is its whole sign-off run on route-15 eco, so the
two columns are not the same stage.

.. table:: tuba_interp, route-15 eco (sign-off) against route-16 (route stage, flow session)

   =======================================  ======================  ======================
   Figure                                   route-15 eco            route-16 route
   =======================================  ======================  ======================
   Setup at SS (ps)                         +9.3                    -4.1 (before the ECO)
   Hold at FF (ps)                          -5.6                    +4.7 (before the ECO)
   icfg_elem[2] to config_element[2] (ps)   -5.6                    +34.0
   Port registers from the mean, SS (ps)    46.6                    25.4
   Port registers from the mean, FF (ps)    40.5                    28.8
   Farthest register from its leaf (um)     97.2                    40.8 (tree stage)
   Worst clock pin slew (ps)                71.3 at TT              60.8 at SS
   Pins over 320 ps at SS                   2                       3 (before the ECO)
   Router markers                           0                       5 (before the ECO)
   =======================================  ======================  ======================

The port skew in route-16's column is over the registers that the flow's
session finds on port paths (251, without the scan ports and the reset),
whose worst on route-15's final SPEF matched sign-off's (46.6 ps at
u_address.turn_select[15]). The clock pin slew was timed at SS only, where
it is higher than at TT, and the three slew pins (worst 351.8 ps at
bank_macro[10].pair.u_read_control.next_segment[2]/D) come before the ECO
stage's repair, which found 23 slew violations on that database.

4 What was not checked
======================

route-16's detailed route was killed twice by the machine's out-of-memory
killer (at 16.1 and 17.1 GB, with other sessions holding about 30 GB), after
45 and 20 minutes, and the third attempt took 74 minutes, so the ECO
stage, the final database, GDS, views and the whole sign-off run were not
made. None of the four items is shown closed by sign-off. The next step is
``make gds-tuba_interp abstract-tuba_interp FLOW_THREADS=7`` from
5_route.odb, then ``signoff run signoff/tuba_interp.toml -j 6``.

The ECO stage's load slew sizing was run only on route-15's route
database, outside the stage. The clock slew at TT, which the flow does not
time, was not measured on route-16. The abstract stage reads its
constraints before its parasitics too, and was left as it is, because the
timing model's arcs do not count from a reference register; that was not
checked. The same reading order stands in tuba_gen's and the strip's
stages, which this change leaves alone. The strip was not built on
route-16's views, whose clock insertion will differ from route-15's.
