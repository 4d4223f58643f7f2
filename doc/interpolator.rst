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
eight cycles later. With ELEMENTS = 16 each element is updated every 16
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
   ======================  =========================  ==============================================================

Every port except core_clk, rst_n and the scan ports is registered next to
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

The table holds ELEMENTS entries (tuba_pkg, 16) of a 14-bit row offset and a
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

8 Floorplan intent
==================

The core is about 244 x 150 um and routes on M1 to M5. The twelve banks form
one row along the south edge as six facing pairs, west to east macros 0 and 1,
2 and 3, up to 10 and 11. In each pair the west macro is placed MY and the
east macro R0, so their pins face a pin channel of at least 6 um between them.
A pair holds one slot and one row parity, so its two macros share the row part
of the read address.

The pin channel holds the read select and read register of both macros and
the write fan-out of tw data, address and enables. Each pair registers its
own copy of the read request and forms its own enable, addresses and point
select from it, so that no read net leaves the pair's channel. In the routed
run route-6 a point select shared by six macros in three pairs missed setup
by 238.9 ps at SS. The drift register, element table, address stages, lane
and output registers sit in the north band under the coefficient pins. The
broadcast inputs (tw, dr, icfg, inst_id) and ist_underrun are on the west
edge, and the coefficient outputs on the north edge.

8.1 Feedthrough strip
---------------------

Every lane of the top's buses, status bits and scan links that crosses the
partition enters at an M5 pin inside the outline, passes one BUFx12f
repeater and leaves at a second M5 pin on the same M6 track of the top's bus
band, so that the top drops onto each pin with one V5. The pins and
repeaters stand in a strip between the two M5 strap pairs nearest the middle
of the width, clear of the banks' pin channels. The partition's own M5 is
blocked in the strip except around each pin, and the abstract's M5
obstruction is cut around the strip. The repeaters are fixed and kept from
repair, so the through path holds no other cell.

The floorplan places the pins by the rule below, in partition coordinates
(the strip adds 8.64 um in y), and scripts/check_floorplan.tcl holds the
placed design to it. The bank row and its halo reach 86.29 um, inside the
band's lower part, so the lanes start in the first row above them, and the
band's top four rows are left to the top's clock trunk.

.. table:: Feedthrough pin rule

   ==============  ============================================================
   Item            Rule
   ==============  ============================================================
   Lane order      n = 0 to 217 for ft_east bit n, n = 218 to 226 for ft_west
                   bit n - 218
   Track           every third M6 track from 86.416 um, centred in the 683
                   tracks up to 130.14 um: y(n) = 86.544 + 0.192 n um
   West column     M5 at x = 119.532 um (even n) and 119.628 um (odd n):
                   ft_east inputs and ft_west outputs
   East column     M5 at x = 124.284 um (even n) and 124.188 um (odd n):
                   ft_east outputs and ft_west inputs
   Pin             24 x 144 nm on M5, centred on (column, y(n))
   Repeater        in the row that holds y(n), at x = 120.852 um (even n) or
                   121.932 um (odd n)
   M5 blockage     x = 119.352 to 124.440 um (strap edge to strap edge), one
                   row beyond the first and last pin, open 36 nm beside and
                   48 nm beyond each pin
   ==============  ============================================================

A row of 0.27 um holds one or two lanes. Two lanes that share a row are
neighbours in lane order, so they are 192 nm apart and use different M5
tracks and repeater sites. Westbound lanes enter at the east column, so that
no lane's incoming and outgoing hops share a track.

9 Size and verification
=======================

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
