=============
Design review
=============

1 Findings
==========

The plan was reviewed before any design work by three reviewers who had no
part in it. They worked from the requirements and the plan alone, each on one
kind of failure: ordinary operation, limits, errors and mode changes, and
budgets. Each finding below is a fault that a reviewer showed with a concrete
failing case. The plan was then fixed, and the specification describes the
fixed design. Later work that changes the architecture will be reviewed in the
same way.

The bench runs are named by their plusargs (+test=NAME). The bank-wrapper
assertion checks in every run that no 256x128 macro is read and written in one
cycle. The findings are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - With bank = ky mod 4, the last row-pass writes to bank 3 meet the
       column pass's bit-reversed reads of bank 3 at the tile boundary. Every
       IFFT latency from 63 to 124 cycles gave 4 to 8 collisions per tile.
     - serious
     - Bank = ky / 16, word address = 16 (ky mod 16) + x / 4, and a write
       queue of four words that holds a write while its bank is read.
     - bank-wrapper assertion, and +test=workload, which checks full tiles
       across the boundary against the model
   * - R2
     - Drift above the bound clamps row r to the newest committed row R, so
       row r+1 = R+1 is read from the slot being written. An offset of 95.5
       rows does the same at start-up with no error.
     - serious
     - A read is legal only if row r+1 is committed. Otherwise rows R-1 and R
       are read with the whole weight on R, and the sticky underrun bit is
       set.
     - +test=underrun (underrun set, output equals the clamped model) and
       +test=workload (offsets up to 45 rows at a drift of 98,000, no
       underrun)
   * - R3
     - Least and greatest row offsets kept from configuration writes go stale
       when the element table is rewritten, so the grant or the underrun check
       uses a wrong bound. A spread over 45 rows underruns at the greatest
       drift.
     - serious
     - Row offsets are legal from 0 to 45 rows and a write outside is refused.
       The grant depends on Y alone, and underrun is detected in each lane.
     - +test=drift (table rewritten while running), +test=workload (spread
       of 45 rows at the greatest drift) and +test=errors (offset of 46 rows
       refused)
   * - R4
     - The first tile after a reset or a start is blended with crossfade
       content that nothing wrote, so segment 0 opens on power-up data with
       valid high.
     - serious
     - A blend-valid flag, cleared by reset and by each start and set once a
       tile has written rows 48 to 63. Until then the new tile has weight 1.
     - +test=restart checks segment 0 against the model after a 16-cycle
       reset from a random point and after a stop and start
   * - R5
     - Pattern writes into a slot that is read meet lane reads on a
       single-port bank, and wait behind generator words, so their ingress
       depth is not fixed.
     - serious
     - Pattern writes only while the generator is stopped and only into the
       write slot, made readable by a commit packet.
     - +test=pattern (also times the broadcast latency) and +test=errors
       (pattern write while running refused)
   * - R6
     - The kit's SRAM models OR each write into the old word, so a rewritten
       word reads back the OR of the old and new values.
     - serious
     - Plain-write models with the kit's pins for the project's own
       simulations. The sign-off tool corrects its own.
     - +test=pattern (a rewritten word reads back its new value), and the
       four-state reset run with the plain-write models
   * - R7
     - segment_cycles taken between commits can never meet its bound of
       8,192, because at every legal drift the generator waits on the window (8,256 cycles at a
       drift of 1/172 row per cycle).
     - serious
     - The figure is the generator's own production period while the window
       does not hold it, read from the START_STAMP and SEGMENT_PERIOD
       registers.
     - +test=workload prints FIGURE segment_cycles
   * - R8
     - Drift integrated from reset. A legal drift commanded at once puts Y
       past the committed rows by the time the first two segments commit, and
       underrun is set at the first valid coefficient.
     - minor
     - Drift is held until two segments are committed.
     - +test=restart (drift commanded in the first cycle after reset)
   * - R9
     - The icfg bus was 38 bits wide in the interface and 40 in the bus plan.
     - minor
     - Row offset field of 14 bits, and icfg 36 bits in both.
     - the interface specification and the bus plan of the specification
   * - R10
     - Repeater spacing of at most 250 um against a channel pitch of 254 um.
     - minor
     - Spacing stated as the channel pitch. The 254 um hop is estimated at
       about 110 ps at SS and the 760 um hop at about 470 ps.
     - signoff slack and electrical, flat timing and the bus plan check on
       the routed top. With the feedthrough, route-29 (the flow's ECO
       stage, clock balance included) meets the broadcast path to station
       3, over six half hops and three copies, by 93.4 ps at SS in flat
       timing. Every half hop runs on M6 within its limit (longest 133 um
       for 127 um), and sign-off's one slew pin is not a half-hop far end
       (route-20 eco-3: 283 pins, up to 0.533 ns). Closed for timing and
       slew. The bus plan check still fails on lanes that change track
       over a copy (signoff/pending, bus_plan)
   * - R11
     - Port-register spread at FF, with far north-edge registers matched to
       west-edge ones by buffers, estimated at about 51 ps against the
       port-skew rule. Not shown to fail.
     - minor
     - None, because no failure was shown. The flow places port registers at
       their pins.
     - the project's flat timing and the sign-off clock checks at every
       corner. On route-29 sign-off puts the strip's port registers within
       21.2 ps of their mean at SS (limit 44.45 ps), and tuba_gen's within
       its limit on route-10 eco, while tuba_interp's reach 46.6 ps on
       route-15 eco. Flat timing on route-33 puts them within 43.3, 37.0
       and 34.4 ps of the strip's mean at SS, TT and FF

2 Findings after the review
===========================

Verification of the RTL found two more faults of the plan, which were fixed
in the same way. They are listed below.

.. list-table:: Later findings
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R12
     - With the readable window fixed to the newest two segments, a commit
       drops rows that elements with small offsets still read. At 1/200 row
       per cycle an element at offset 0 sits near row 90 when segment 3
       commits, so it clamps and sets underrun at a legal drift.
     - serious
     - The top counts commits less the segment boundaries that Y has
       crossed. At three it broadcasts the middle slot as the window top, and
       PATTERN and COMMIT are refused until Y moves on.
     - +test=workload and +test=drift (low drift through a commit, offsets
       from 0 rows), +test=pattern (BUSY while the window lags)
   * - R13
     - The lanes act on a window three edges old. A PATTERN word sent right
       after a COMMIT can be written into the freed slot in a cycle in which
       a lane still reads it.
     - minor
     - scn_ready is held low for two cycles after a COMMIT is decoded.
     - bank-wrapper assertion in +test=pattern, which sends a PATTERN right
       behind a COMMIT

3 Second review of the plan
===========================

A second reading of the plan against the requirements gave four more cases.
Each held for the plan as written. The design had already settled three of
them in its own way, and the first showed a fault that remained in the
design, which was fixed. They are listed below.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R14
     - With the generator stopped after two commits and the drift near its
       bound, Y runs past the committed rows. At Y = 117 the plan's ``dr_`` bus
       looks the same as a lawful slow drift with three segments stored.
       The design's lagging window told these apart, but once Y ran two
       segments ahead of the commits it wrapped onto an older slot with the
       same row numbers and read stale rows without an underrun.
     - serious
     - Y holds in the last row of its segment while the next slot is the
       write slot, and moves on after the commit. A held Y clamps every lane
       and sets underrun.
     - +test=stop (Y held for more than 144 rows of drift, then released by
       a commit), +test=grants (a lawful Y of 117 rows through the lagging
       window)
   * - R15
     - The plan does not define a stopped generator, so PATTERN words sent
       right after a stop could meet generator words in flight at the
       broadcast register, and table writes could alter a running tile.
     - serious
     - Already handled: a stop takes effect at once. The top flushes the
       gain converter and drops generator words at the broadcast register
       from the stop's edge, and the table is written only while stopped.
     - +test=stop (PATTERN back to back after a stop at cycle 6,000 of a
       tile), and the write-log check of every SRAM write in every run
   * - R16
     - Read as a level, gen_go can let the generator start segment 3 on a
       stale permission, before Y crosses 48 rows, and overwrite slot 0
       while the lanes read it.
     - serious
     - Already handled: gen_go is a one-cycle grant that the generator
       counts, one for each segment that it starts.
     - +test=grants (a quarter of the greatest drift), and the write-log
       check that no SRAM write goes into a slot the lanes read
   * - R17
     - A port-level bench times tile writes through the later commit, so an
       extra register on one instance's ``tw_`` bus would show no skew.
     - minor
     - The bench logs every write at the SRAM pins of all four instances and
       times it from the broadcast register. One extra register on the ``tw_``
       bus of u_interp3 made every run fail, with latency 4 and skew 1.
     - every run (broadcast_latency_cycles and broadcast_skew_cycles)

4 Review of the floorplan, clock and bus plan
=============================================

The floorplan, layer and grid, clock distribution and bus plan sections of
the specification were rewritten for the bus band, the mesh to M9 and the
H-tree. They were then reviewed in the same way as the plan, from the
requirements and those sections alone, by a reviewer who had no part in
them and who worked through concrete cases at each corner and in both modes.
The cases that showed a fault or an unproven claim are listed below, with
what the design now does and the run or check that covers each.

.. list-table:: Review of the floorplan, clock and bus plan
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R18
     - The west pins are said to alternate between M4 and M6, two tracks
       apart on each layer, below the channel's supply pair. Taken strictly,
       63 M6 pins need 7.94 um where 6.4 um is free.
     - minor
     - The text was wrong, not the floorplan. The pins take every second
       track of both layers in order of height (M6 only below the pair),
       and the floorplan stops with an error when the slots run short.
     - floorplan stage of every top run; routing markers among the west
       pins in signoff's routing item on the routed top
   * - R19
     - The tree strip under the interpolators is open on every layer, so a
       hop could cross an interpolator there and not in the band. The
       floorplan and bus plan sections disagreed on the closed layers.
     - moderate
     - Both sections now give the same keep-outs. A hop through the tree
       strip is about 180 um longer than its span, which the bus plan
       check fails (hop detour limit of 1.1 times the span plus 10 um).
     - bus plan check on the routed top
   * - R20
     - The router put the tree's horizontal wires on M4 and the risers on
       M5 or M7 by channel. M4 at default width has about 3.4 times the
       resistance of M6 at double width, and risers on different layers
       arrive apart. Station 0 could then be clocked late enough to miss
       hold from the broadcast register at FF.
     - serious
     - The risers are still matched only in length. On route-20 eco-3 the
       tree's horizontal wires lie on M4 and the risers on M5, with 0 to
       12 um of M7. The ECO stage balances the tree again on the route
       stage's extraction, with each partition's insertion read from its
       routed netlist.
     - signoff slack (hold at FF) and clocks (port registers within 44.45
       ps) on the routed top, and flat timing's branch means. Sign-off on
       route-29 passes both: hold at FF by 4.5 ps, port registers within
       21.2 ps at SS. Flat timing's level means at the port registers
       spread 19.3 ps at SS (route-20 eco-3: 64.9 ps), and it meets hold at
       SS, TT and FF. Closed
   * - R21
     - Leaf skew, pad delay and partition insertion scale differently from
       SS to FF (1.42, 1.92 and 1.77), so pads chosen for SS and FF together
       leave a remainder at each corner. The gated branches carry pads
       while serving as the reference.
     - moderate
     - The pads minimize the worse of the SS and FF misses and are checked
       at TT too. The gated branches are the latest only after their own
       padding, which the text now reads as a result, not a reference.
     - signoff clocks at SS, TT and FF on the routed top, and flat timing's
       branch means at SS and FF
   * - R22
     - A partition's insertion delay is taken as the midpoint of its
       earliest and latest register, while its gated registers are clocked
       about 150 ps early. Port registers could sit 75 ps from the midpoint.
     - moderate
     - Already held: each partition's port registers must lie within
       44.45 ps of its own mean arrival at every corner.
     - signoff clocks on tuba_gen (route-9) and tuba_interp (route-11),
       which pass at every corner
   * - R23
     - The strip's clock insertion is about 850 ps at SS. The port delays
       are set against the mean register arrival, so the insertion cancels,
       but on-chip variation over it takes about 85 ps of the 417 ps inside
       the strip on the west edge.
     - serious
     - This showed at global route as setup -104.6 ps from rpl_ready to the
       reply queue (groute-14). rpl_ready now only selects between two next
       values formed from registers, and the 40 reply registers, with the
       select's gates and the cells that feed them (164 cells), are kept in
       the generator's south channel beside the west pins.
     - signoff slack on the routed top, and flat timing. On route-29
       sign-off meets setup at SS by 1.0 ps and flat timing by 3.3 ps, the
       west inputs and rpl_ready included, where flat timing on route-20
       eco-3 read -46.4 ps on the west inputs. Closed
   * - R24
     - 214 lanes share 180 rows of the band, and two BUFx12f repeaters per
       row were taken to need 2.6 um of a 2.2 um column pair.
     - minor
     - Sound: a BUFx12f is 0.972 um wide in the kit, so two columns take
       1.944 um, and 34 rows carry two lanes with their repeaters side by
       side.
     - bus plan check (repeater rows) on the placed and routed top
   * - R25
     - A 760 um broadcast path in one cycle holds with straight hops (about
       593 ps) but fails with two hops detoured as in groute-11 (447 um for
       255 um each).
     - serious
     - The coefficient pins were moved above their partition pins, which
       took the north overflow out (groute-13), and global routing with
       repair then left no hop on a failing path (groute-14).
     - bus plan check (hop detour) and signoff slack and electrical on the
       routed top
   * - R26
     - In shift, a stitch from a gated register to an ungated one has no
       logic and an early clock. The scan links from the west edge to
       u_interp1 to u_interp3 are about 1 mm long.
     - moderate
     - Hold repair at every level runs with scan_en free, so the shift
       paths are repaired with the functional ones. The scan links are
       buffered by the electrical repair.
     - signoff slack (hold/shift) and electrical on every level, and the
       scan shift run on the final netlists
   * - R27
     - The tree strip's buffers under the interpolators are fed only by the
       M1 and M2 rails, up to 58 um from the nearest M5 strap in a channel,
       an estimated 50 to 100 mV of drop.
     - serious
     - None needed. The top's M5 straps, 1.35 um apart, run through the
       tree strip under the interpolators up to the M6 pair at 6.8 to
       8.1 um, which spans the strip.
     - signoff ir on the routed top. On route-28 the worst tree strip cell
       (clk_tree_2_0) drops 1.8 mV on VDD and 0.9 mV on VSS, and the
       strip's worst drop is 1.50% on VDD (bus_repeater_0_east_113) and
       1.46% on VSS against 2% (route-20 eco-3: 1.80%); route-29 reads
       1.44% and 1.41%. Closed
   * - R28
     - Under the bus band an interpolator's cells are fed along its own M5
       pins from the top's M6 crossings outside the band, and neither the
       partition's analysis (ideal supplies at its pins) nor the top's
       counts the drop along those pins.
     - moderate
     - The partition's analysis now feeds its pins only at the top's
       crossings, which a script derives from the top's floorplan. The top
       adds two M6 VSS/VDD pairs inside the band over each interpolator,
       whose rows no lane uses, which cuts the longest unfed span from
       55.4 um to about 22 um (specification, section 5.3).
     - signoff ir on tuba_interp (route-11 eco-3) fed at the crossings
       reads 3.10% on VDD and on VSS against its share of 1%, in the band
       at (128.6, 109.6) um in the partition. Fed along the whole of each
       pin it read 0.49%. With the two pairs in the band (feed points from
       the strip's floorplan of groute-23) the same database reads 0.77% on
       VDD and 0.83% on VSS, worst at the bank row's top edge. Closed for
       route-11 eco-3. route-22, with its feedthrough, reads 0.92% on VDD
       and 0.89% on VSS
   * - R29
     - The strap pairs are repeated from a pair at the interpolators' pin
       middle, so a partner strap could land in the tree strip or the band.
     - minor
     - pdngen leaves no M6 strap in the band but the two pairs over each
       interpolator, which the floorplan puts on the lattice, keeps off the
       channels and stops on when a lane's track lies under one, and the
       grid check reads the placed top.
     - signoff grid and drc on the routed top

5 Review of the feedthrough repeaters
=====================================

The strip's whole sign-off run on route-20 eco-3 found the far ends of the
bus hops over the interpolators beyond the kit's slew limit, and the plan was
changed to put an unregistered repeater halfway along every hop, inside every
copy of tuba_interp. The change was reviewed twice in the same way as the
plan. A reviewer who had no part in the change first worked from the
requirements, the amended plan and the floorplan and bus plan sections as
built, and the plan was fixed (D1 to D6). The sections that describe the
change were then written, and a reviewer who had no part in them worked from
the requirements and those sections alone: the floorplan, bus plan and
timing sections of the specification, the partition ports of the interface
specification and the feedthrough and floorplan sections of the interpolator
chapter. The sections were fixed in turn (F1 to F10).

Each row names the check or run that covers it, with its result on the
builds with the feedthrough: tuba_interp route-22, tuba_gen route-11 and the
strip's route-33. The findings on the amended plan are listed below.

.. list-table:: Review of the amended plan
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - D1
     - The partition's abstract covers each layer that it uses with one
       obstruction, M5 included. The top could reach an M5 feedthrough pin
       inside the outline only by a V5 that lands in that obstruction, so
       its router would find no access point.
     - serious
     - The abstract's M5 obstruction is cut around the pin strip, and the
       partition's own M5 is kept out of the strip by a routing blockage,
       open only around each pin.
     - signoff routing on the strip (no open on a feedthrough pin) and a
       top detailed route with no marker on those pins. route-33: no open,
       short or violation, and its routes end with no marker
   * - D2
     - The scan links are plain nets that the electrical repair buffers, and
       the ECO stage keeps the drivers of the nets across the
       interpolators. The 13 scan lanes would still run from one copy's
       middle to the next on small repair buffers, where route-16 read up
       to 0.99 ns of slew on the scan inputs.
     - serious
     - Every scan lane gets a BUFx12f in every channel that it passes, like
       the bus lanes.
     - signoff electrical on the strip at SS, TT and FF. route-33: slew
       and capacitance met in both modes (worst slew 285.9 ps at SS); only
       the port_buffers tool item is open
   * - D3
     - The partition's sign-off configuration gives every port 578 ps
       outside. A through port would then either fail the sdc check or
       leave the through path 889 - 27 - 2 x 578 = -294 ps.
     - serious
     - The through ports have an entry of their own, ahead of the
       registered ports' entry, with 0.386 ns in and 0.387 ns out, which
       leaves 89 ps inside.
     - signoff sdc and slack on tuba_interp. route-22: sdc passes, and the
       through paths miss behind sign-off's driving cell (F6)
   * - D4
     - A broadcast lane crosses three copies in one cycle, so giving each
       half hop the rest of the period after one through path overstated
       its share (about 390 ps where about 73 ps was left), and the
       partition loaded its through outputs with 3 fF where a half hop
       holds about 25 fF.
     - moderate
     - The budget is set for the whole path (register stage, six half
       hops, the channel repeaters and three through paths) and held by
       flat timing, and the through outputs carry a half hop's load. F2 and
       F5 later corrected the figures.
     - flat timing on the routed strip at SS and signoff slack on the
       strip. route-33: flat setup +5.8 ps at SS, sign-off setup +20.2 ps
   * - D5
     - The port counts come from the widest crossing, so u_interp1 and
       u_interp2 have unused status and scan inputs besides all of
       u_interp3's, and these would float.
     - moderate
     - Every feedthrough input that the top does not drive is tied low at
       the top, 5 in u_interp1, 10 in u_interp2 and 227 in u_interp3.
     - signoff structure and lvs on the strip, and the four-state run.
       route-33: both pass, and the four-state run passes on the RTL
   * - D6
     - Two lanes that share a band row on adjacent M6 tracks, 64 nm apart,
       would have their pins on one M5 track, and their V5 cuts would
       stand 32 nm apart against the kit's 34 nm.
     - moderate
     - The two lanes of a row stand at least 128 nm apart, or their pins
       stand in different M5 columns. F7 later made the rule hold for
       every M5 track.
     - signoff drc and routing on tuba_interp and on the strip. route-22
       and route-33: both pass

The findings on the sections are listed below.

.. list-table:: Review of the feedthrough sections
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - F1
     - The band's lowest rows, 81.54 to 86.40 um in the partition, lie over
       the bank row and its halo. A lane there has its pins over a macro,
       whose obstruction covers M1 to M4, while the pin strip's M5 is
       closed to the partition, so its pins cannot reach a buffer above the
       halo. About 11 lanes a copy were planned there.
     - serious
     - No lane uses the 18 rows over the bank row and its halo. The lanes
       start in the first row above the halo and also take the band's four
       top rows and rows that hold two lanes (specification, sections 5.2
       and 6.1).
     - the floorplan check on tuba_interp (feedthrough pins on M5, in
       their columns, on their tracks) and signoff routing on the strip.
       Both pass (the floorplan check in CI, routing on route-33)
   * - F2
     - With the documents' M6 figures (11.86 ohm and 0.176 fF per um), a
       straight 254 um hop driven by a BUFx12f reaches about 190 ps at SS,
       not the 533 ps that sign-off read on route-20 eco-3. The routed
       hops had detours or 2.3 to 3.4 times the RC per um, so the half-hop
       budget rested on the wrong figure.
     - serious
     - The half hops are estimated from route-20 eco-3's parasitics.
       bus_hop_447 carries 3,826 ohm and 70.6 fF over 288 um, 58.8 fF of
       it coupling, which the extraction puts at the segment's far node. A
       half hop at those figures (1.9 kohm, 35 fF) reaches about 156 ps at
       SS and takes about 91 ps with its repeater, against a budget of
       94 ps. Lanes run straight along one track through the channels. The
       plan's fallback is a registered station in every copy, with a
       latency of 4 cycles within the bound of 6 (specification, sections
       6.3 and 7.1).
     - signoff electrical (slew at SS, TT and FF) and flat timing on the
       routed strip, and the bus plan check (hop detour). route-33: slew
       met, flat setup +5.8 ps at SS, and every hop within its detour limit
       (longest 138 um for 121 um)
   * - F3
     - With every input pin in the west column and every output pin in the
       east one, a westbound lane that arrives from the east passes its own
       output pin to reach its input, and leaves westward over its input
       pin. Its two half hops overlap on its own track between the columns,
       which is a short.
     - moderate
     - Westbound lanes enter at the east column and leave at the west one.
     - the floorplan check on tuba_interp (pin column by direction) and
       signoff lvs and routing on the strip. All pass, with no short at the
       feedthrough pins on route-33
   * - F4
     - The scan_en lane in channel k (k = 1 to 3) drives about 215 loads,
       the SE pins of station k's flops (1.02 fF each), its clock gate and
       u_interp k's scan_en. That is about 275 fF on the channel repeater
       and 350 to 380 ps of slew at SS. In channel 3 the buffer of
       u_interp2 drives them with no repeater.
     - moderate
     - The lane's repeater drives only the half hop and one BUFx12f, which
       feeds a small tree for those loads. In channel 3 that BUFx12f
       follows ft_east_out[211] of u_interp2. Channels 1 to 3 hold 226, 221
       and 4 repeaters (specification, section 6.2).
     - signoff electrical on the strip in the shift mode at SS, TT and FF,
       and the scan shift run through every chain. route-33: both pass
       (12 chains at the strip)
   * - F5
     - The whole-path table left out the 5% variation (about 30 ps on the
       data) and the wire from the broadcast register to channel 0's
       repeater, counted the register's clock-to-output and setup at 155 ps
       where they come to 161 ps, and gave the three half hops that the
       copies drive 73 ps each where they hold about 19 ps of wire, which
       hid about 160 ps.
     - minor
     - The table has one line per item, with the clock skew and the 5%
       variation on the clock and the data, the register stage read from
       route-20 eco-3 and the half hops at F2's figures. It comes to
       865 ps, 24 ps within the period (specification, section 7.1).
     - flat timing on the routed strip at SS (paths to station 3).
       route-33: setup +5.8 ps at SS
   * - F6
     - The partition's through-port check drove the inputs from a BUFx12f,
       about 12 ps of slew (36 ps into 25 fF), where a half hop gives
       about 79 ps. The check missed 18 to 28 ps of the 89 ps, and the
       buffer cell was not named.
     - minor
     - The buffer is BUFx12f_ASAP7_75t_L. The through inputs get the half
       hop's far-end slew as input transition (0.16, 0.15 and 0.145 ns at
       SS, TT and FF) and the outputs a half hop's 38 fF (interpolator
       chapter, section 8.2).
     - signoff sdc and slack on tuba_interp route-22, and make feed-ports.
       Sign-off takes no input without a driving cell, so its sessions drive
       the through inputs from INVxp33_ASAP7_75t_R, which gives at least
       170.8, 157.0 and 149.2 ps at SS, TT and FF. Its own delay adds to the
       path, and sign-off reads the through paths at -108.1 ps at SS. Under
       the transition alone they keep +23.2 ps at SS (signoff/pending)
   * - F7
     - The pin rule was set per row, but the M6 tracks run evenly across
       the rows, so the last lane of one row and the first of the next can
       stand on adjacent tracks. Their pins on one M5 track would have V5
       cuts 32 nm apart against 34 nm and break the M5 end spacing.
     - minor
     - The rule holds for each M5 track. Two pins on one M5 track stand at
       least two M6 tracks apart and are at most 88 nm long, or stand on
       different M5 tracks. Lanes stand at least two tracks apart and
       alternate between a column's two M5 tracks, so pins on one M5 track
       stand at least 256 nm apart.
     - the floorplan check on tuba_interp and signoff drc on tuba_interp
       and on the strip. All pass (route-22, route-33)
   * - F8
     - The interface specification said that a tied status lane reads 0 at
       the station west of the copy, and also that the outputs of such
       lanes are left open. No station reads a tied lane.
     - minor
     - The sentence is deleted.
     - the interface specification, section 7
   * - F9
     - The band section said that global routing offers 3 M6 tracks in
       each 0.57 um cell at the top's adjustment of 0.25, which cannot be
       reproduced (0.57 / 0.064 = 8.9 tracks, 6.7 after the adjustment),
       and in the same sentence that M6 takes no adjustment.
     - minor
     - The figure is 8.9 tracks a cell, 6.7 at the common adjustment, and
       M6 takes none, so global routing sees every track of the band.
     - the specification, section 6.1. Global routing's resource report
       for route-20 gives M6 no reduction
   * - F10
     - The cell-count table predates the feedthrough. 227 buffers a copy
       give about 17,095 cells a copy and about 129,795 for the strip, plus
       242 tied inputs.
     - minor
     - The table carries planned counts with the feedthrough, 17,095 a copy
       and up to 242 tie cells in the top, 130,037 for the strip, each
       within its limit (specification, section 1).
     - signoff size at each level. 17,601 cells at tuba_interp and 17,037
       at the strip after synthesis (route-22, route-33)

The reviewers also recomputed the following and found them sound:

- the latency of 3 cycles, equal in all four instances, and the station
  reset lane's one cycle
- hold at FF through a feedthrough, about 150 ps of data path against
  8 ps of uncertainty and 3.4 ps of hold
- the shift timing through a feedthrough, about 1 ns against 6.9 ns
- the crossing widths of 227, 222 and 217 lanes, the ties of 0, 5, 10 and
  227 inputs, and the lane map's widths and indices
- the band of 184 rows and 776 tracks at an offset of 8.64 um, the channels
  of 10 um, and the pin strip of about 5.1 um (106 M5 tracks) between the
  partition's straps
- the tie nets, about 130 um each on free tracks

The sections did not say which reset stage resets the top logic and u_gen.
The integration notes now give the stages (section 3).

6 Checked and found sound
=========================

The reviewers also recomputed the following and found them sound:

- the west-port budget of 417 ps inside the strip
- the widths of tw (141 bits) and of dr without its newest-slot field (31
  bits)
- the strip width of 1,179 of 1,185 um and the interpolator macro row of
  236.6 of 244 um
- utilization figures implying 0.12 to 0.13 um2 per cell
- the segment-bank map (192 words, four distinct parity banks, wraps at rows
  47, 95 and 143 and at column 63)
- the transpose and crossfade maps, which fill 256 words, and the crossfade
  read before overwrite
- the Hermitian keying and the four self-conjugate points
- the rates of 3,072 points and 768 words per 8,192 cycles
- the IR shares of 2% and 1%
- the broadcast latency of 3 cycles, equal in all instances
- the SRAM read path of about 300 ps
- the M6 capacity of about 2,340 tracks for the bus bits
