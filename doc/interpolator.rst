====================================
tuba_interp interpolator partition
====================================

1 Design
========

tuba_interp stores the three newest 48-row segments of the ground pattern as
complex I/Q gain and samples them at the positions of its array elements. It
is placed four times in the strip (u_interp0 to u_interp3). Every cycle the
lane takes the next element in round-robin order, adds the element's offsets
to the broadcast drift position, reads the four neighbouring points from four
parity banks in one cycle, and emits one bilinearly interpolated coefficient
eight cycles later. ELEMENTS is 24, so each element is updated every 24
cycles.

The partition contains the following units. The port list and the coefficient
formula are those of the interface specification (sections 6.4, 6.5 and 7),
and are not repeated here.

.. table:: Units

   ======================  =========================  ==============================================================
   Unit                    Module                     Function
   ======================  =========================  ==============================================================
   input registers         interp_input               port registers of tw, dr, icfg and inst_id
   bank write              interp_bank_write          write enable of macro 4 x slot + bank
   element table           interp_element_table       row and column offset per element
   address                 interp_address             drift register, turn, offset add, window check, read request
   read control            interp_read_control (6)    copy of the read request, clamp, enable and addresses of a pair
   segment banks           sram_256x128 (12)          three slots of four parity banks
   read select             interp_read_select (12)    point select and read register
   bilinear lane           interp_lane                weights, slot merge, carry-save products
   carry-save reduction    interp_carry_save          3:2 compressor levels
   output registers        interp_output              coefficient ports, underrun bit
   feedthrough             interp_feedthrough         one repeater per lane from a through input to its output
   ======================  =========================  ==============================================================

Every port except core_clk, rst_n, the scan ports and the through ports
(ft_east_in, ft_east_out, ft_west_in and ft_west_out) is registered next to
its pin. scan_out is tied low in RTL because the chains are stitched after
placement. rst_n is synchronous and active low.

2 Address map
=============

A segment holds rows 48 x slot to 48 x slot + 47 of the 144-row window. Points
are spread over four parity banks so that the four neighbours of any position
lie in four different banks. The map below is used by the writer (tw_bank,
tw_addr) and by the lane alike. Row is the row in the window (0 to 143) and
segment row is row mod 48.

.. table:: Segment bank map

   ================  =======================================================
   Item              Value
   ================  =======================================================
   bank              2 x (row mod 2) + (column mod 2)
   slot              row / 48
   macro             4 x slot + bank (bank_macro[macro].u_sram)
   word address      (column / 2) x 6 + segment row / 8, 0 to 191
   point in word     (segment row / 2) mod 4, bits 32p+31:32p
   point format      I in bits 31:16, Q in bits 15:0, two's complement
   ================  =======================================================

A segment uses 192 words of each of its four macros, and words 192 to 255 are
never read. A tw write goes to macro 4 x tw_slot + tw_bank at the edge after
the input register loads it. A tw_slot of 3 writes nothing.

3 Window and clamp
==================

The lane reads only committed rows, which are the 96 rows of the newest slot
(dr_newest) and of the slot before it. The third slot is the write slot,
(newest + 1) mod 3, and is never read.

For element position rows r and r1 = (r + 1) mod 144, the read is legal when
neither row lies in the write slot. Row r1 of the last row of a segment is row
0 of the next slot, and row 143 is followed by row 0. When the read is not
legal it is clamped: r becomes R - 1 and r1 becomes R, where R = 48 x newest +
47, and the row fraction becomes 256, so the coefficient is the column
interpolation of row R alone. The column part is not changed by a clamp.

While dr_valid is low no macro is read, the coefficient data is zero,
coef_valid is low and the underrun bit is not set. The element turn keeps
running.

4 Lane pipeline
===============

4.1 Stages
----------

Edge d is the edge at which the drift register loads the position that a
coefficient uses, and the element turn register holds that coefficient's
element after the same edge. The output register loads the coefficient at
edge d + 8. The stages are listed below.

.. table:: Lane stages

   =====  ===============  ============================================  ==============================
   Edge   Unit             Logic before the edge                         Registers loaded
   =====  ===============  ============================================  ==============================
   d      address          none                                          drift register, turn
   d+1    address, table   one-hot table select, offset add              row sum (17 bits), column
                                                                         position (14 bits)
   d+2    address          row mod 144, slots, row r1, legality,         read request per pair (slots,
                           column word bases, weight clamp               segment rows, newest slot,
                                                                         bases), row fraction, clamp
   d+3    read control,    window check and clamp of the request, bank   macro inputs (sampled), read
          address          row and column by parity, word address, read  flag and point, weights
                           enables, row and column weights
   d+4    read select      macro access, point select                    32-bit read register per macro,
                                                                         weight partial products
   d+5    lane             slot merge (OR of three macros), bank         4 points, 36 Booth digits
                           weights, Booth encoding
   d+6    lane             41 product rows, 5 levels of 3:2 compressors  6 rows per component
   d+7    lane             3 levels of 3:2 compressors                   2 rows per component
   d+8    output           32-bit carry-propagate add, bits 31:16        coef_i, coef_q, coef_elem,
                                                                         coef_valid
   =====  ===============  ============================================  ==============================

The weight of a bank is wr x wc, where the banks of row r take wr = 256 - fr,
those of row r1 take wr = fr, those of column c take wc = 256 - fc and those of
column c1 take wc = fc. This gives the weights w00 to w11 of the interface
specification without a crossbar on the data. Each weight (at most 65,536,
17 bits) is formed as three 9 x 3 products at edge d + 4, and at edge d + 5
their sum is registered as nine radix-4 Booth digits (-2 to +2).

The lane sums the four 16 x 17 products for I and for Q in carry-save form.
Each digit selects one 17-bit row (the point, twice the point or zero,
inverted for a negative digit). A tenth row per bank holds the +1 of the
negated digits. The sign bit of each row is inverted, so every row stays 17
bits wide, and one constant row (0xAAAC_8000) removes the resulting excess and
adds the rounding term 32,768. Arithmetic is modulo 2^32, which is exact
because every sum fits 32-bit two's complement. Only the output register's
adder propagates carries. An idle read register holds zero, so the slot merge
is an OR.

4.2 Timing at the ports
-----------------------

The table below gives the port-to-port cycle counts that follow from the
stages. Edge k is the edge at which the input register samples the port.

.. table:: Port timing

   ==================================  ==============================================
   Event at edge k                     Effect
   ==================================  ==============================================
   dr sampled                          drift register at k + 1, coefficient at k + 9
   tw sampled                          macro written at k + 1
   icfg write sampled                  entry loaded at k + 1, used by coefficients
                                       whose drift register edge is k + 1 or later
   icfg clear (element 31) sampled     underrun bit clear at k + 1, ist_underrun low
                                       at k + 2
   dr sampled, read clamped            underrun bit set at k + 4, ist_underrun high
                                       at k + 5
   rst_n sampled low                   valid bits, turn, drift register, element table
                                       and underrun bit cleared at k. A tile word
                                       sampled at k - 1 is still written at k. Data
                                       of coefficients in flight is undefined
   ==================================  ==============================================

From the strip's broadcast register (edge b) the station loads at b + 1, the
input register at b + 2, and the macro write and drift register at b + 3, as
the interface specification requires.

4.3 SRAM read budget
--------------------

The read path runs from the macro clock to the read register placed at the
macro's pins. The estimate below uses the kit's abstract timing for the macro
and typical cell delays at SS, so it is an estimate until the placed design is
timed.

.. table:: Read path at SS

   ==========================================  ==========
   Item                                        ps
   ==========================================  ==========
   macro clock to output, 218 ps plus 10%      240
   point select and idle gating (2 levels)     100
   wire in the pin channel                     20
   register setup                              25
   clock uncertainty                           27
   total                                       412
   ==========================================  ==========

The budget is 500 ps. The point select uses a registered point index, so no
address logic lies on this path.

5 Element table
===============

The table holds ELEMENTS entries (tuba_pkg, 24) of a 14-bit row offset and a
14-bit column offset, both in 6.8 format. A reset clears every entry to zero.
An icfg write is taken when icfg_inst equals inst_id, as registered by the
input register.

.. table:: icfg writes

   ==========================  ============================================
   icfg_elem                   Effect
   ==========================  ============================================
   0 to ELEMENTS - 1           entry loaded with icfg_row and icfg_col
   ELEMENTS to 30              ignored
   31                          underrun bit cleared, no entry changed
   ==========================  ============================================

Each entry is clocked through its own clock_gate, enabled by a write to it and
held open while rst_n is low so that the synchronous clear reaches it. The
table accepts any row offset up to 63.996 rows. Refusing offsets above 45 rows
is the top logic's job.

6 Underrun
==========

The underrun bit is set by every clamped read while dr_valid is high, and
stays set until reset or an icfg write to element 31. ist_underrun is a copy
registered at the west edge, one cycle later. A clamped read and a clear in
the same cycle leave the bit set, because the read is the newer event.

7 Conflicts
===========

The table below gives the outcome where two requests meet on one resource.

.. table:: Conflicts

   ==========================================  ========================================
   Case                                        Outcome
   ==========================================  ========================================
   table write and lane read of one entry      the lane reads the old offsets in that
   at one edge                                 cycle
   underrun set and clear at one edge          the bit stays set
   tw write and lane read of one macro at      the write is done, the read returns an
   one edge                                    undefined word, and the wrapper's
                                               assertion fails
   ==========================================  ========================================

The lane reads a macro three edges after its drift register loads the window
that allowed the read. After a commit the lane can therefore still read the
freed slot for three cycles. The first tile word for the new write slot must
reach the broadcast register at least three cycles after the new dr_newest
does, so that no macro is read and written in one cycle.

8 Feedthrough
=============

8.1 Unit
--------

The feedthrough repeats the strip's lanes halfway along their hops over the
copy (the specification, section 6.3). It holds one buffer per lane, 218
eastbound and 9 westbound, and each buffer is a BUFx12f_ASAP7_75t_L behind
the repeater wrapper, so that synthesis keeps it. ft_east_out[i] is
ft_east_in[i] and ft_west_out[i] is ft_west_in[i], with no register, no
reset and no clock. A lane therefore crosses the copy within the cycle, and
the broadcast latency stays 3 cycles in every instance (section 4.2). The
station reset lane passes a copy that is itself in reset, which is why
nothing in the unit depends on rst_n.

The unit is the same in every copy. The top ties low every input of
u_interp3 and the unused inputs of u_interp1 and u_interp2, as the lane map
of the interface specification (section 7) lists, so no buffer input floats.

Each buffer is placed in its lane's row of the band, between its two pins
(section 9), and is kept from repair, as are the nets to its pins.

8.2 Constraints
---------------

The partition's constraints and its sign-off configuration give the through
ports an entry of their own, with the values listed below. The configuration
binds the first entry that matches a port, so this entry stands ahead of the
registered ports' entry. The registered ports' 578 ps on both sides would
leave a through path 889 - 27 - 2 x 578 = -294 ps.

.. table:: Through port constraints

   ==========================================  ===================================
   Item                                        Value
   ==========================================  ===================================
   Input delay, ft_east_in and ft_west_in      0.386 ns
   Output delay, ft_east_out and ft_west_out   0.387 ns
   Through path left inside                    0.889 - 0.027 - 0.773 = 0.089 ns
   Output load                                 38 fF, a half hop with the pin
                                               and the tap at its far end
   Input transition, SS, TT and FF             0.16, 0.15 and 0.145 ns, the half
                                               hop's far-end slew
   Driving cell                                none
   Driving cell at sign-off                    INVxp33_ASAP7_75t_R, with input
                                               edges (rising and falling) of 400
                                               and 270 ps at SS, 500 and 370 ps
                                               at TT, 600 and 480 ps at FF
   ==========================================  ===================================

The through path runs from the input pin over its wire and the buffer, which
drives the outside load, to the output pin. The inputs get the half hop's
far-end slew and no driving cell, because the input delay already holds the
channel repeater and a BUFx12f as driver would give them about 12 ps of slew
and hide 18 to 28 ps of the buffer's delay. A session with both corners loaded
(the flow) takes the SS slew for max paths and the FF slew for min paths.

Sign-off takes no input without a driving cell, so in its sessions the
constraints drive the through inputs from the weakest inverter, with input
edges chosen for each corner. Into a pin loaded by a BUFx12f input alone it
gives 161 and 163 ps at SS, 151 and 150 ps at TT and 147 and 145 ps at FF
(falling and rising), at least the transition above, and the pin's wire adds
to that. The inverter's own delay then adds to every through path at
sign-off. make feed-ports reads the slew of that driver at every through input
of the routed partition, and times the through paths under the specified
transition alone, at each corner. With these values the through path is expected at about
63 ps at SS. The
partition's delays are its share only. The whole path across three copies is
held to the specification's budget (section 7.1) by flat timing on the strip.
The shift mode keeps the same entry, which the 10 ns period meets with
more than 9 ns to spare.

9 Floorplan intent
==================

The core is about 244 x 150 um and routes on M1 to M5. The twelve banks form
one row along the south edge as six facing pairs, west to east macros 0 and 1,
2 and 3, up to 10 and 11. In each pair the west macro is placed MY and the
east macro R0, so their pins face a pin channel of at least 6 um between them.
A pair holds one slot and one row parity, so its two macros share the row part
of the read address. The macro pins are reached along M4 from the channel.
V4 is blocked along each macro's pin edge, from the pins to 100 nm outside
it, because a via onto a pin from M5, or onto M4 on the first M5 track
outside the edge, brings its M4 enclosure into or within 7 nm of the macro's
own M4 obstruction.

The pin channel holds the read select and read register of both macros and
the write fan-out of tw data, address and enables. Each pair registers its
own copy of the read request and forms its own enable, addresses and point
select from it, so that no read net leaves the pair's channel. In the routed
run route-6 a point select shared by six macros in three pairs missed setup
by 238.9 ps at SS. The drift register, element table, address stages, lane
and output registers sit in the north band under the coefficient pins. The
broadcast inputs (tw, dr, icfg, inst_id) and ist_underrun are on the west
edge, and the coefficient outputs on the north edge.

The through ports are on M5 in a strip near the middle of the width, under
the top's bus band, between the two pairs of M5 supply straps nearest the
middle. Each lane has its input and output pin on its M6 track in the band
and its buffer in its row between them. The lanes start in the first row
above the bank row's halo (86.40 um) and skip the rows of the top's two
supply pairs in the band, so no pin stands over a macro or under a supply
strap. The pins stand in two columns. Eastbound lanes enter at the west
column and leave at the east one, and westbound lanes enter at the east
column and leave at the west one. Each column is two M5 tracks, even lanes
on the outer and odd lanes on the inner, so that pins on one M5 track stand
at least four M6 tracks apart. The rows, tracks and pin rule, the M5
keep-out and the cut in the abstract are given in the specification,
section 5.2.

10 Size and verification
========================

The figures in this section were taken before the feedthrough was added.

A quick synthesis with Yosys to the ASAP7 RVT cells at SS (before buffering)
gives 16,448 cells and 12 macros, of which 2,140 are flip-flops and 16 are
clock gates. The plan's figure is 18,000.

OpenROAD buffering and repair on that netlist, with RVT cells only at SS, a
fanout limit of 16 and no placement or wire parasitics, reaches zero setup
slack at 889 ps with 27 ps of uncertainty and 578 ps outside every port. The
same run on a lane that used plain multipliers with a carry-propagate add in
every stage left -549 ps, so the lane was rebuilt in carry-save form. Wire
delay is not included. The longest wires, from the read registers to the
north band, end in stage d + 5, which holds only the slot merge.

The unit test in tests/unit/interp drives tuba_interp through its ports in
Verilator, with the plain-write macro model and the kit's clock-gate model,
and compares every output cycle with the port-level model
(model/interpolator.py). The case file is written by make_cases.py. It resets,
writes three slots with random points through tw, loads the element table
(with writes for another instance and for elements 16 and 20), and then runs
moving positions with column and row wraps, clamps, underrun clears, a slot
rewrite while the other two are read, 1,500 cycles of random positions, window
and offsets, and a reset in mid-traffic with a tile word still in the input
register.

.. table:: Unit test results

   ====================================  =======================================
   Check                                 Result
   ====================================  =======================================
   cycles compared                       5,611, every output port every cycle
   valid coefficients compared           3,352, no mismatch, in Verilator and
                                         in Icarus
   wrapper assertions                    none fired, in Verilator and in Icarus
   run with the rounding term left out   2,561 mismatches, fails as expected
   of the model
   run with the model dropping the word  1 mismatch, fails as expected
   at the reset edge
   ====================================  =======================================
