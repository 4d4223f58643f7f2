====================================
tuba-sfg interface specification
====================================

1 Overview
==========

tuba-sfg is driven by one 64-bit scenario stream and answers on one 32-bit
reply stream, both on the west edge. It drives four coefficient streams on
the north edge, one above each interpolator. Everything is synchronous to
core_clk. This document gives what is visible at these ports and at the
partition ports, with the cycle counts that a testbench needs.

A cycle is one period of core_clk. Edge k is the k-th rising edge. A transfer
on a valid/ready stream happens at an edge where valid and ready are both
high before it. scn_valid may fall and scn_data change before a transfer.

2 Strip ports
=============

The strip ports are listed below.

.. table:: tuba_sfg ports

   ================  =====  =====  ==============================================
   Port              Dir    Width  Function
   ================  =====  =====  ==============================================
   core_clk          in     1      clock, 1.125 GHz
   rst_n             in     1      synchronous reset, active low
   scn_valid         in     1      scenario beat valid
   scn_data          in     64     scenario beat
   scn_ready         out    1      scenario beat accepted
   rpl_valid         out    1      reply word valid
   rpl_data          out    32     reply word
   rpl_ready         in     1      reply word accepted
   coefK_i           out    16     coefficient I of instance K (K = 0 to 3)
   coefK_q           out    16     coefficient Q of instance K
   coefK_elem        out    5      element index of instance K
   coefK_valid       out    1      coefficient of instance K valid
   scan_en           in     1      scan shift enable
   scan_in           in     12     scan chain inputs
   scan_out          out    12     scan chain outputs
   ================  =====  =====  ==============================================

The scan chains are assigned as follows: bits 1:0 to u_gen, bits 3:2 to
u_interp0, 5:4 to u_interp1, 7:6 to u_interp2, 9:8 to u_interp3 and 11:10 to
the top logic. The chains of u_interp1 to u_interp3 begin with the flops of
the station west of each, and chains 11:10 hold the top logic region and
station 0 (the specification, section 6.4). scan_en is 0 in functional mode.

3 Reset
=======

rst_n is sampled on core_clk. It must be held low for at least 16 cycles.
It is registered at the west edge and passed to the partitions through a
pipeline of reset registers, so every partition sees the same reset three
cycles after the pin.

scn_ready and rpl_valid are low after the first edge that samples rst_n low.
No scenario beat is transferred at an edge that samples rst_n low, whatever
scn_ready showed before it, so the sequencer must treat its own beat at that
edge as not sent. A reply word with rpl_valid and rpl_ready high before that
edge is delivered. The coefficient streams are driven by the interpolators, which see
the reset three edges after the pin, so every coefK_valid is low after the
fourth edge that samples rst_n low. scn_ready rises three cycles after the
first edge that samples rst_n high, when every partition has left reset.

A reset clears the parser, the window state, the drift unit (positions and
velocities), the element tables (every offset 0), the generator's seed
register, the run flag, the status registers and the underrun bits. It does not
clear the SRAM contents, so the power-law table and the segment banks
keep their words. The generator is stopped after reset.

4 Scenario packets
==================

4.1 Format
----------

A packet is one header beat followed by the data beats that its opcode
needs. The header holds the opcode in bits 63:56 and a tag in bits 55:48.
The tag is returned in the reply and has no other effect.

.. table:: Opcodes

   ======  ============  =====  ==================================================
   Code    Name          Beats  Header fields (bits)
   ======  ============  =====  ==================================================
   0x01    DRIFT_VEL     1      row velocity 40:24 (unsigned), column velocity
                                23:0 (two's complement)
   0x02    DRIFT_COL     1      column position 29:0
   0x10    TABLE_WRITE   1      table address 39:32, weights 31:0
   0x11    SEED_WRITE    1      seed 31:0
   0x12    RUN           1      run 0 (1 starts, 0 stops)
   0x20    ELEM_WRITE    1      instance 41:40, element 36:32, row offset 27:14,
                                column offset 13:0
   0x21    UNDERRUN_CLR  1      none
   0x30    PATTERN       3      bank 9:8, word address 7:0; beat 1 holds data
                                63:0, beat 2 holds data 127:64
   0x31    COMMIT        1      none
   0x40    READ          1      register address 7:0
   ======  ============  =====  ==================================================

Header bits that the table does not name are ignored. A header whose opcode
is not listed is one beat long.

4.2 Units
---------

Velocities are in units of 2^-24 row or column per cycle. Positions and
offsets have 8 fraction bits at the interpolators (row 8.8 and column 6.8),
and the drift unit keeps 24 fraction bits. DRIFT_COL loads the column
position in 6.24 format. Element offsets are in 6.8 format. A row offset
above 45.0 rows (11,520) is refused. Column offsets may take any value and
wrap modulo 64 columns.

The table weights are the phase weight in bits 31:16 and the log-amplitude
weight in bits 15:0, both in the format that the generator chapter of the
specification gives.

4.3 Replies
-----------

Every packet is answered by one reply word, and a successful READ by a second
word that holds the register's value.

.. table:: Reply word

   ======  ===============================================================
   Bits    Field
   ======  ===============================================================
   31:24   opcode of the packet
   23:16   tag of the packet
   15:8    status (table below)
   7:0     number of words that follow (0 or 1)
   ======  ===============================================================

.. table:: Status codes

   ======  ============  =====================================================
   Code    Name          Cause
   ======  ============  =====================================================
   0x00    OK            the packet was carried out
   0x01    UNKNOWN       the opcode is not listed
   0x02    BUSY          TABLE_WRITE, SEED_WRITE, PATTERN or COMMIT while the
                         generator runs; PATTERN or COMMIT while the window
                         lags (section 6.1)
   0x03    RANGE         ELEM_WRITE with an element of ELEMENTS or more or a
                         row offset above 11,520; READ of an unlisted address
   ======  ============  =====================================================

A packet answered with a status other than OK has no other effect. Replies
leave in the order of their packets. When the reply stream is held, the
parser stops taking beats once its reply queue is full, so scn_ready falls.

5 Registers
===========

The registers are read with READ. They are 32 bits wide.

.. table:: Registers

   =======  ===============  ====================================================
   Address  Name             Content
   =======  ===============  ====================================================
   0x00     ID               0x7553_0001
   0x01     STATUS           bit 0 run, bit 1 window readable, bits 3:2
                             committed segments (0 to 2, saturating), bits 5:4
                             newest slot (0 until the first commit after a
                             reset or start), bits 7:6 write slot, bits 11:8
                             underrun of instances 3 to 0, bits 31:12 are 0
   0x02     CYCLE            free-running cycle counter, cleared by reset
   0x03     COMMITS          segments committed since reset
   0x04     START_STAMP      CYCLE at the first point of the newest segment
                             received from the generator
   0x05     SEGMENT_PERIOD   START_STAMP of the newest segment minus that of
                             the one before (0 until two have started)
   0x06     ROW_POSITION     drift row position, 8.8 format (as broadcast)
   0x07     COLUMN_POSITION  drift column position, 6.8 format (as broadcast)
   0x08     ELEMENTS         the number of elements per instance
   =======  ===============  ====================================================

6 Operation
===========

6.1 Segment window
------------------

Each interpolator holds three segments of 48 rows in slots 0 to 2. The top
keeps the window state: the write slot, the newest committed slot, and the
number of committed segments. After reset the write slot is 0 and nothing is
committed. A commit makes the write slot the newest slot and moves the write
slot to the next one modulo 3. The window is readable once two segments are
committed, and stays readable until the next start or reset.

A segment is committed at the edge after its last word enters the broadcast
register, whether the word came from the generator or from a PATTERN packet
followed by COMMIT. A commit therefore reaches the lanes after the words of
its segment have been written.

The lanes read the two segments of the readable window. Its upper slot
(the window top) is the newest committed slot, except when three segments
are committed and the drift row position Y still lies in the oldest of them.
The window is then the oldest and the middle segment, because every element
still needs those rows (offsets are 0 to 45 rows). The top tracks this with
the number of commits less the number of 48-row boundaries that Y has crossed
since the last start or reset: at 3 the window lags. While the window lags,
the write slot is the slot that Y lies in, so PATTERN and COMMIT are refused
with BUSY until Y crosses into the next segment. A COMMIT counts from the
edge after it is accepted, so a PATTERN or COMMIT right behind the COMMIT that
makes the window lag is refused too. A PATTERN or COMMIT header accepted at
edge a is judged on the window after edge a, with the commits on their way.
These are the COMMITs accepted before it that have not reached the window
yet, and a generator segment whose last word has entered the broadcast
register but not yet been committed. The lag ends one edge after Y enters
the next segment. The generator never writes that slot then, because its next
segment is granted only when Y crosses.

The lanes act on a window that is three edges old. To keep a lane from
reading the new write slot in the cycle that a PATTERN word is written into
it, scn_ready is held low after every packet that can move the write slot.
For a COMMIT accepted at edge a and carried out, and for a RUN accepted at
edge a that starts or stops the generator, scn_ready is low after edges a + 2
and a + 3. A stop can move the write slot through the last word of a
generator segment (section 6.2). The first PATTERN word after such a packet
enters the broadcast register at least four edges after the edge at which
the write slot moves.

6.2 Generator run
-----------------

RUN with bit 0 set starts the generator when it is stopped, and is a no-op
when it runs. A start clears the window state (write slot 0, nothing
committed, not readable), the row and column positions and the segment
bookkeeping. RUN with bit 0 clear stops the generator at once. Words of an
unfinished segment that are already in the write slot stay there, and the
segment is not committed. Points that the generator had in flight are
dropped. No generator word enters the broadcast register after edge a + 1,
for a stop accepted at edge a. A segment whose last word enters at a + 1 is
committed. The generator reads its table only while it runs, so a PATTERN,
TABLE_WRITE or SEED_WRITE may follow a stop at once.

While the generator runs, the top grants it one segment at a time on gen_go.
Segment k after a start is granted once the drift row position has crossed
k - 2 segment boundaries (48, 96, 144 rows and so on, counted without the
modulo). The first three segments are therefore granted at once. A grant
is a one-cycle pulse that the generator counts, and each segment that it
starts uses one. The generator never starts a segment without a grant in
hand, and no grant is lost while it is busy, because it holds up to three.

6.3 Drift
---------

The drift unit keeps the row position Y modulo 144 rows and the column
position X modulo 64 columns, each with 24 fraction bits. At each edge at
which the window is readable, Y and X advance by the row and column
velocities. Before that they hold. Y never enters the write slot. While Y
lies in the last row of a segment (rows 47, 95 and 143) and the next slot is
the write slot, Y holds and X goes on. Y moves on from the edge after the
commit that changes the write slot. A held Y lies in the last row of the
window top, so every element reads a clamped coefficient and sets the
underrun bit (section 6.4), and Y's slot together with the window top always
names the committed rows. A DRIFT_VEL packet accepted at edge a is
first added at edge a + 3. A DRIFT_COL packet accepted at edge a loads X at
edge a + 3, in place of that edge's advance of X.

The broadcast register loads the window state and the top 8 fraction bits of
Y and X at every edge, so a value set at edge a + 3 is broadcast after edge
a + 4. It reaches each instance's station after edge a + 5, the instance's
input register after a + 6, and the lane's drift register after a + 7. Tile
words take the same path, and are written into the SRAM three edges after
they enter the broadcast register.

The depths from the scenario port to the broadcast register are listed below.
Edge a is the edge at which the packet's last beat is accepted. Every path
then takes one edge to the station, one to the instance's input register and
one to the SRAM write or the lane's drift register.

.. table:: Depths to the broadcast register

   ==========================  =================================================
   Packet                      Broadcast register loads after edge
   ==========================  =================================================
   DRIFT_VEL, DRIFT_COL        a + 4 (value set at a + 3)
   PATTERN word                a + 2
   COMMIT (newest slot)        a + 4
   ELEM_WRITE                  a + 2
   UNDERRUN_CLR, instance k    a + 3 + k, when no ELEM_WRITE is sent meanwhile
   ==========================  =================================================

6.4 Coefficients
----------------

Each instance serves its elements in round-robin order, one per cycle, from
element 0 to ELEMENTS - 1. The element counter runs from reset whether or
not the window is readable. The coefficient output register loads, at edge
d + 8, the coefficient of the element whose turn it was at edge d, computed
from the drift register's value after edge d. coefK_valid is high when that
drift register value had the window readable.

For element e with offsets (row_e, col_e) and broadcast positions (Y, X) in
8-bit fraction units:

- row position p = (Y + row_e) mod 36,864, r = p div 256, fr = p mod 256;
- column position q = (X + col_e) mod 16,384, c = q div 256, fc = q mod 256;
- c1 = (c + 1) mod 64 and r1 = (r + 1) mod 144.

The committed rows are the 96 rows of the window top (dr_newest) and the slot
before it.
If r and r1 are both committed, the four points P00 = (r, c), P01 = (r, c1),
P10 = (r1, c) and P11 = (r1, c1) are read. Otherwise, with R the last row of
the window top (48 x top + 47), r is set to R - 1, r1 to R and fr to 256,
and the instance's underrun bit is set.

The coefficient is, for I and for Q alike,

   out = (w00 P00 + w01 P01 + w10 P10 + w11 P11 + 32,768) >> 16

with w00 = (256 - fr)(256 - fc), w01 = (256 - fr) fc, w10 = fr (256 - fc),
w11 = fr fc, and >> an arithmetic shift. The result always fits 16 bits.

6.5 Underrun
------------

The underrun bit of an instance is set by a clamped read and stays set until
reset or UNDERRUN_CLR. Its state is visible in STATUS. The bit of instance k
passes west through the stations of instances k to 0, one edge each, so it
reaches STATUS k + 1 edges after the instance's own underrun output changes.

6.6 Conflicts
-------------

Where two requests can meet on one address or resource, the outcome is as
listed below. Packets are carried out in the order in which they are
accepted, so the order between two packets is always the stream's order.

.. table:: Conflicts at the strip ports

   ==========================================  ===========================================
   Case                                        Outcome
   ==========================================  ===========================================
   TABLE_WRITE or SEED_WRITE while running     refused with BUSY, table and seed unchanged
   PATTERN or COMMIT while running             refused with BUSY, no word written
   PATTERN into a slot that lanes read         refused with BUSY: the write slot is read
                                               only while the window lags
   PATTERN right after COMMIT or RUN           held by scn_ready for two cycles
                                               (section 6.1), then written
   RUN start while running, or stop while      no effect, answered OK
   stopped
   DRIFT_VEL or DRIFT_COL in the cycle of a    both act. The commit changes the window at
   segment commit                              its edge, the drift command at a + 3. The
                                               order between them is free, because the
                                               lanes see both through the same broadcast
                                               register
   DRIFT_COL and an advance of X at one edge   the load wins, and X does not advance at
                                               that edge
   ELEM_WRITE while the lane serves that       the lane uses the old offsets in that cycle
   element                                     and the new ones from the element's next
                                               turn
   UNDERRUN_CLR and a clamped read at one      the bit stays set
   edge
   A packet in the cycles of a reset           no transfer: scn_ready is low (section 3).
                                               A tile word or TABLE_WRITE accepted before
                                               the first edge that samples rst_n low may
                                               still be written, without a reply
   A generator point after a stop              dropped; the unfinished segment is not
                                               committed
   ==========================================  ===========================================

7 Partition ports
=================

Every partition port except clock, reset, scan and the through ports of
tuba_interp (prefix ft\_) is registered inside the partition next to its pin.

.. table:: tuba_gen ports

   ==============  =====  =====  ================================================
   Port            Dir    Width  Function
   ==============  =====  =====  ================================================
   core_clk        in     1      clock
   rst_n           in     1      reset from the top's reset pipeline
   scan_en         in     1      scan shift enable
   scan_in         in     2      scan chain inputs
   scan_out        out    2      scan chain outputs
   gcfg_valid      in     1      configuration write
   gcfg_addr       in     9      0x000 to 0x0FF table, 0x100 seed, 0x101 run
   gcfg_data       in     32     write data
   gen_go          in     1      one-cycle grant of one more segment
   gsmp_valid      out    1      segment point valid
   gsmp_phase      out    16     phase, unsigned, 2^-16 turn
   gsmp_logamp     out    16     log-amplitude, two's complement, 2^-12 neper
   gsmp_row        out    6      row within the segment (0 to 47)
   gsmp_col        out    6      column (0 to 63)
   gsmp_last       out    1      last point of the segment
   ==============  =====  =====  ================================================

.. table:: tuba_interp ports

   ==============  =====  =====  ================================================
   Port            Dir    Width  Function
   ==============  =====  =====  ================================================
   core_clk        in     1      clock
   rst_n           in     1      reset from the top's reset pipeline
   scan_en         in     1      scan shift enable
   scan_in         in     2      scan chain inputs
   scan_out        out    2      scan chain outputs
   inst_id         in     2      instance number, tied at the top
   tw_valid        in     1      tile word valid
   tw_slot         in     2      slot
   tw_bank         in     2      parity bank, 2 x (row mod 2) + (column mod 2)
   tw_addr         in     8      word address, (column / 2) x 6 + row / 8
   tw_data         in     128    four points, point p in bits 32p+31:32p
   dr_valid        in     1      window readable
   dr_row          in     16     row position Y, 8.8 format
   dr_col          in     14     column position X, 6.8 format
   dr_newest       in     2      window top: upper slot of the readable window
   icfg_valid      in     1      element table write
   icfg_inst       in     2      instance addressed
   icfg_elem       in     5      element (31 clears the underrun bit)
   icfg_row        in     14     row offset, 6.8 format
   icfg_col        in     14     column offset, 6.8 format
   coef_i          out    16     coefficient I
   coef_q          out    16     coefficient Q
   coef_elem       out    5      element index
   coef_valid      out    1      coefficient valid
   ist_underrun    out    1      sticky underrun bit
   ft_east_in      in     218    eastbound lanes from the west half hop
   ft_east_out     out    218    ft_east_in repeated to the east half hop
   ft_west_in      in     9      westbound lanes from the east half hop
   ft_west_out     out    9      ft_west_in repeated to the west half hop
   ==============  =====  =====  ================================================

A point is 32 bits, with I in bits 31:16 and Q in bits 15:0, each two's
complement with 13 fraction bits (8,192 is a gain of 1). Point p of a word
holds row 8 x (row / 8) + 2p + (row mod 2).

An icfg write whose icfg_inst differs from inst_id is ignored by that
instance. A write with icfg_elem = 31 clears the underrun bit, and other
elements of ELEMENTS or more are ignored.

The through ports carry the strip's lanes across the copy (the
specification, section 6). ft_east_out[i] equals ft_east_in[i] and
ft_west_out[i] equals ft_west_in[i], through one buffer (BUFx12f_ASAP7_75t_L)
and no register, in every cycle and in both modes, whatever core_clk, rst_n
and scan_en do. A value on an input therefore leaves the copy in the same
cycle. The widths are set by the widest crossing, over u_interp0, and are the
same in every copy.

A lane has the same index and carries the same signal in every copy and
every channel. Fields are in LSB-first order, so lane 5 carries tw_addr[0]
and lane 13 carries tw_data[0]. The eastbound lanes carry the broadcast
register's fields, the middle stage of the reset pipeline and the scan
inputs, as listed below.

.. table:: Eastbound lanes

   =======  ===============  ======================  ======================
   Lane     Signal           Used in                 Tied low in
   =======  ===============  ======================  ======================
   0        tw_valid         u_interp0 to u_interp2  u_interp3
   1-2      tw_slot[1:0]     u_interp0 to u_interp2  u_interp3
   3-4      tw_bank[1:0]     u_interp0 to u_interp2  u_interp3
   5-12     tw_addr[7:0]     u_interp0 to u_interp2  u_interp3
   13-140   tw_data[127:0]   u_interp0 to u_interp2  u_interp3
   141      dr_valid         u_interp0 to u_interp2  u_interp3
   142-157  dr_row[15:0]     u_interp0 to u_interp2  u_interp3
   158-171  dr_col[13:0]     u_interp0 to u_interp2  u_interp3
   172-173  dr_newest[1:0]   u_interp0 to u_interp2  u_interp3
   174      icfg_valid       u_interp0 to u_interp2  u_interp3
   175-176  icfg_inst[1:0]   u_interp0 to u_interp2  u_interp3
   177-181  icfg_elem[4:0]   u_interp0 to u_interp2  u_interp3
   182-195  icfg_row[13:0]   u_interp0 to u_interp2  u_interp3
   196-209  icfg_col[13:0]   u_interp0 to u_interp2  u_interp3
   210      station reset    u_interp0 to u_interp2  u_interp3
   211      scan_en          u_interp0 to u_interp2  u_interp3
   212-213  scan_in[5:4]     u_interp0               u_interp1 to u_interp3
   214-215  scan_in[7:6]     u_interp0, u_interp1    u_interp2, u_interp3
   216-217  scan_in[9:8]     u_interp0 to u_interp2  u_interp3
   =======  ===============  ======================  ======================

The station reset lane carries the middle stage of the reset pipeline into
the reset stage of each station. scan_en comes from the strip's pin, and
stations 1 to 3 and u_interp1 to u_interp3 take it from this lane. Lane
212 + j carries scan_in[4 + j].

The westbound lanes carry the status bits and the scan outputs, as listed
below. Over u_interp k, lane j of the status bits carries status[j] of station
k+1 into status_in[j] of station k, which is the underrun bit of instance
k + 1 + j. Lane 3 + j carries scan_out[4 + j].

.. table:: Westbound lanes

   =======  =========================  ======================  ======================
   Lane     Signal over u_interp k     Used in                 Tied low in
   =======  =========================  ======================  ======================
   0        underrun of instance k+1   u_interp0 to u_interp2  u_interp3
   1        underrun of instance k+2   u_interp0, u_interp1    u_interp2, u_interp3
   2        underrun of instance k+3   u_interp0               u_interp1 to u_interp3
   3-4      scan_out[5:4]              u_interp0               u_interp1 to u_interp3
   5-6      scan_out[7:6]              u_interp0, u_interp1    u_interp2, u_interp3
   7-8      scan_out[9:8]              u_interp0 to u_interp2  u_interp3
   =======  =========================  ======================  ======================

Every input of a lane that a copy does not use is tied low at the top: 5 in
u_interp1, 10 in u_interp2 and all 227 in u_interp3. The outputs of such
lanes are left open.
