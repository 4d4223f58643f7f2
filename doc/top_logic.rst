====================
tuba-sfg top logic
====================

1 Design
========

The top logic of tuba_sfg joins the generator partition to the four
interpolators. It takes the scenario stream at the west edge, answers on the
reply stream, configures the generator and the element tables, keeps the
segment window and the drift position, converts every generated point into an
I/Q gain, packs the gains into bank words and broadcasts words, drift and
configuration to the four instances through one pipeline station per
instance. It also holds the reset pipeline of the strip.

The units are listed below in the order of the data flow. Each is one module
in rtl/top.

.. table:: Units

   ======================  ===============  ==================================================
   Unit                    Module           Function
   ======================  ===============  ==================================================
   Reset pipeline          sfg_reset        west-edge, middle and level reset registers
   Ingress                 sfg_ingress      scenario register and scn_ready
   Parser                  sfg_parser       packet decode, checks, run flag, reply words
   Reply queue             sfg_reply        eight-word queue and reply register
   Late select             sfg_late_select  kept select of the reply queue's next state
   Configuration           sfg_config       gcfg register, icfg writes, underrun clears
   Window                  sfg_window       slots, commits, grants on gen_go, point admission
   Drift                   sfg_drift        velocities and positions
   Gain converter          sfg_gain         input register, exponential and rotator
   Exponential             sfg_exponential  table-anchored hyperbolic exponential
   Rotator                 sfg_rotator      circular CORDIC with linear correction
   Word gather             sfg_gather       four points of one column and row parity
   Broadcast register      sfg_broadcast    tw, dr and icfg sources, commit and start tokens
   Station                 sfg_station      one per instance, bus and reset stage
   Status                  sfg_status       counters, stamps and register read
   ======================  ===============  ==================================================

The ports of the strip and of the partitions are those of the interface
specification (sections 2 and 7). scan_out[11:10], the chains of the top
logic, are tied low in RTL because they are stitched at scan insertion. The
registers that keep their value for long stretches are clock gated through
clock_gate, 23 gates in all: the gcfg register, the velocities, the segment
stamps, the parser argument and PATTERN low beat, each reply entry, each
gather buffer and the tile word of each station.

2 Packets and replies
=====================

2.1 Parser
----------

The ingress register takes every beat that is transferred, and the parser
decodes it in the next cycle. The parser never stalls, so every packet has a
fixed depth from the edge at which its last beat is accepted (edge a). The
parser output registers load at edge a + 1, and the units act at the edges
listed below.

.. table:: Actions after the last beat is accepted at edge a

   ==============  ================================================================
   Packet          Action
   ==============  ================================================================
   DRIFT_VEL       velocity registers at a + 2, first added to the position at a + 3
   DRIFT_COL       column position loaded at a + 3
   TABLE_WRITE     gcfg write at the generator port after a + 2
   SEED_WRITE      gcfg write at the generator port after a + 2
   RUN             run flag at a + 1, gcfg write after a + 2, window cleared at a + 3
   ELEM_WRITE      icfg in the broadcast register at a + 2
   UNDERRUN_CLR    icfg writes of element 31 in the broadcast register from a + 3
   PATTERN         tile word in the broadcast register at a + 2
   COMMIT          commit token in the broadcast register at a + 2, commit at a + 3
   READ            value taken from the state after edge a
   ==============  ================================================================

The run flag is kept in the parser, so a BUSY check sees the effect of every
earlier RUN packet. A RUN with bit 0 set while the generator runs, or with bit
0 clear while it is stopped, writes nothing to the generator and is answered
OK. The PATTERN header fixes the bank, the address and the BUSY decision. Its
two data beats are always consumed, and the reply follows the second one.

An ELEM_WRITE is refused with RANGE when the element is ELEMENTS or more, or
the row offset is above 11,520. Element 31 is therefore refused as well, so
only UNDERRUN_CLR clears the underrun bits. UNDERRUN_CLR sends four icfg
writes of element 31, to instances 0 to 3 in that order, in cycles in which no
ELEM_WRITE is sent. An UNDERRUN_CLR decoded while clears are pending restarts
the four writes from instance 0. Element writes and clears touch different
state, so their order is free.

2.2 Reply queue
---------------

Every packet pushes its reply word into the queue at edge a + 1, and a READ
pushes the register value behind it in the same edge. The queue holds eight
words. The reply register loads from the queue whenever it is empty or
rpl_ready is high, so a reply reaches rpl_valid after a + 2 at the earliest.

scn_ready is a register. It is high in a cycle when the queue held at most two
words in the cycle before. Up to three beats can still be accepted after the
queue passes that level, each pushing at most two words, so the queue never
overflows. With rpl_ready held high the queue holds at most one word, and one
beat is accepted every cycle. A burst of READ packets fills the queue by one
word per packet, and scn_ready then falls until the reply stream catches up.

rpl_ready arrives from the west pins late in the cycle, after its wire across
the generator. The queue's count, read pointer, rpl_valid and rpl_data each
have two next values, one for each level of rpl_ready, formed from registers
alone; rpl_ready only selects between them in a kept select module
(sfg_late_select) at the registers. Written as one pop enable, the pin went
through eight gates to the count and missed setup at SS by 31.8 ps after the
threshold swaps of route-16.

3 Segment window and grants
===========================

3.1 Window state
----------------

The window unit keeps the write slot, the newest committed slot and the
number of committed segments (0 to 2). A commit moves the newest slot to the
write slot and the write slot to the next one modulo 3. The window is readable
once two segments are committed.

A commit comes from a token that passes through the broadcast register. The
generator's last word of a segment carries it with the word, and a COMMIT
packet sends it alone. The window changes at the edge after the token enters
the broadcast register, which is the edge after the segment's last word
enters it. The broadcast register then loads the new window state one edge
later, so a commit reaches every lane after the words of its segment are
written. A RUN start sends a start token along the same path. It clears the
window, the positions and the segment stamps and sets three grants at a + 3,
so a COMMIT accepted one cycle before a start is undone by it, in packet
order.

The lanes are given the window top, not always the newest slot. The window
unit counts commits less the 48-row boundaries that Y has crossed since the
last start or reset. The count is 1 or more once the window is readable,
because Y never enters the write slot. At 3 the drift still lies in
the oldest stored segment, so the window top is the middle slot and the lanes
read the oldest and the middle segment. The parser then answers PATTERN and
COMMIT with BUSY. A COMMIT reaches the window two edges after it is decoded.
On its way it stands first in the parser's commit register and then as the
token in the broadcast register, which also carries the generator's commit
tokens. The parser adds every commit on its way to the count, so it also
refuses a PATTERN or COMMIT decoded while the commits on their way bring the
count to 3.

Every packet that can move the write slot holds scn_ready low for two
cycles, so that the first PATTERN word of the new write slot is written after
the lanes' last read of that slot. For a COMMIT, a RUN start or a RUN stop
accepted at edge a, the parser's register holds it after a + 1, and
scn_ready is low after a + 2 and a + 3. A COMMIT or a start moves the write
slot at a + 3. A stop moves it at a + 2 when the last word of a generator
segment enters the broadcast register at a + 1. The first PATTERN word then
enters the broadcast register at least four edges after the write slot
moves.

A tile word takes the write slot that holds when it enters the broadcast
register. A segment's first word enters it at least seven cycles after the
last generator word of the segment before, and at least three cycles after a
COMMIT token, so the slot has moved by then.

3.2 Generator run and points
----------------------------

Points on gsmp are taken only while the run flag is set. For 32 cycles after
every RUN that starts or stops the generator, points are dropped and no grant
is sent. This removes the points that the generator sent before it saw the
stop, and it keeps the first grant behind the start in the generator's input
register. The generator's first point after a start follows its row pass,
thousands of cycles later, so no point of a new run is lost.

A stop clears every point in the gain converter and the gather at once, and no
generator word enters the broadcast register after the edge at which the run
flag falls. Words already broadcast stay in the write slot. A segment whose
last word enters at that edge is committed, and an unfinished one is not.

3.3 Grants
----------

A start grants three segments. Each segment boundary that the row position
crosses afterwards (48, 96 or 144 rows, taken modulo 144) grants one more.
Grants are sent on gen_go as one-cycle pulses with at least one idle cycle
between them, from a count of the grants that are owed. Boundaries are
thousands of cycles apart, so the count never passes 3. It is cleared while
the generator is stopped. A crossing at edge c sends its grant on gen_go after
edge c + 2, when no other grant is owed.

4 Drift
=======

The drift unit keeps the row position Y in 8.24 format modulo 144 rows and the
column position X in 6.24 format modulo 64 columns. At every edge at which the
window is readable, Y advances by the row velocity (17 bits, unsigned) and X by
the column velocity (24 bits, two's complement). Before that both hold.

The row velocity register is loaded together with its value less 144 x 2^24.
Y + v and Y + v - 144 x 2^24 are formed in parallel, and the second is taken
when it is not negative, so the wrap needs no compare after the add. A
DRIFT_COL replaces that edge's advance of X with the loaded value. The top 8
fraction bits of both positions go to the broadcast register at every edge (dr
row 8.8, dr column 6.8).

Y holds while its integer row is 47, 95 or 143 and the next slot is the write
slot. The hold is decoded from the registered Y, so it adds no logic behind
the adder. A drift that outruns the commits then stops in the last row of the
window top, where every lane clamps and flags underrun, and Y can neither
reach rows that are still being written nor wrap round to an older segment's
rows of the same number.

A boundary crossing is found by comparing the segment of Y (Y below 48, below
96, or above) with its value one cycle before. At the greatest legal velocity
Y moves by less than one row per cycle, so no boundary is missed.

5 Gain converter
================

5.1 Method
----------

The gain converter turns a point of phase (unsigned, 2^-16 turn) and
log-amplitude (two's complement, 2^-12 neper) into I and Q in two's complement
with 13 fraction bits. It accepts one point per cycle. The log-amplitude is
clamped at 5,678, where the gain is 3.99974, so the output fits below 4.

The exponential follows the table-anchored hyperbolic method of Poczekajlo et
al., "A unified integer-only tanh and sigmoid kernel", ICCS 2026, sections 3.2
to 3.4. An anchor is selected by the upper bits of the log-amplitude, six
hyperbolic microrotations follow, each in the direction of the sign of the
residual angle, and a linear correction by the final residual ends it.
exp(x) is formed as cosh(x) + sinh(x), the sum of the two channels.

A microrotation maps x + y to (x + y)(1 +- 2^-k) whatever x - y is. The anchor
vectors are therefore placed on the asymptote x = y, with x0 + y0 equal to
e^alpha divided by the CORDIC gains and rounded once. The two channels are
then equal, and the datapath carries their sum alone. A (cosh, sinh) anchor
would lose the sum to cancellation at large negative angles: at alpha =
-7.875 it needs 12 integer bits to deliver a sum of 3.8e-4, while the chosen
anchor holds that sum with 20 fraction bits.

The magnitude is then rotated by the phase. The top two bits of phase + 1/8
turn select a quadrant, which is applied after rounding by swapping and
negating I and Q, so the circular CORDIC sees at most 45 degrees. Ten
circular microrotations leave a residual below atan(2^-9), which is converted
to radians and applied as the linear correction x - r y, y + r x. Both CORDIC
gains are folded into the anchors, so no scaling stage is needed.

5.2 Formats and constants
-------------------------

The fixed-point formats inside the converter are listed below.

.. table:: Formats

   ===========================  ==========  ===============================================
   Quantity                     Bits        Format
   ===========================  ==========  ===============================================
   Anchor index                 6           (logamp + 32,768) / 1,024, 0 to 37
   Hyperbolic residual angle    18 to 13    Q20 neper, from the clamped logamp as
                                            ((logamp + 32,768) mod 1,024 - 512) x 2^8
   Sum x + y                    22          unsigned Q2.20
   Circular x and y             21          two's complement Q3.17, starting at (sum / 2^3, 0)
   Circular angle               22 to 13    2^-23 turn, starting at (phase + 2^13) mod 2^14 - 2^13
   Residual in radians          11          Q18 radian, angle x 51,472 / 2^18
   I and Q                      16          two's complement Q2.13, within +-32,766
   ===========================  ==========  ===============================================

The angle widths shrink with each microrotation. They were set from the
largest residual over every input, so no upper bit is computed. The linear
corrections use the sum without its low 8 bits and x and y without their low 6
bits, which moves the result by less than 2^-20.

The anchor vector of index j has the angle alpha_j = -7.875 + 0.25 j neper and
the sum round(e^alpha_j / (K_h A_c) x 2^20), with the hyperbolic gain K_h =
0.997396 and the circular gain A_c = 1.646759. The table is listed below.

.. table:: Anchor sums (Q2.20)

   =====  =======  =========  =====  =======  =========
   j      alpha    Sum        j      alpha    Sum
   =====  =======  =========  =====  =======  =========
   0      -7.875   243        19     -3.125   28,050
   1      -7.625   312        20     -2.875   36,017
   2      -7.375   400        21     -2.625   46,247
   3      -7.125   514        22     -2.375   59,382
   4      -6.875   660        23     -2.125   76,248
   5      -6.625   847        24     -1.875   97,904
   6      -6.375   1,088      25     -1.625   125,711
   7      -6.125   1,397      26     -1.375   161,416
   8      -5.875   1,793      27     -1.125   207,263
   9      -5.625   2,302      28     -0.875   266,130
   10     -5.375   2,956      29     -0.625   341,718
   11     -5.125   3,796      30     -0.375   438,775
   12     -4.875   4,874      31     -0.125   563,398
   13     -4.625   6,259      32     0.125    723,418
   14     -4.375   8,036      33     0.375    928,887
   15     -4.125   10,319     34     0.625    1,192,714
   16     -3.875   13,250     35     0.875    1,531,475
   17     -3.625   17,013     36     1.125    1,966,453
   18     -3.375   21,845     37     1.375    2,524,976
   =====  =======  =========  =====  =======  =========

The microrotation constants are listed below. The hyperbolic step k shifts by
k and subtracts atanh(2^-k), and the circular step i shifts by i and subtracts
atan(2^-i).

.. table:: Microrotation constants

   ==========  ===================  ==========  ======================
   Shift k     atanh(2^-k), Q20     Shift i     atan(2^-i), 2^-23 turn
   ==========  ===================  ==========  ======================
   4           65,622               0           1,048,576
   5           32,779               1           619,011
   6           16,385               2           327,068
   7           8,192                3           166,025
   8           4,096                4           83,335
   9           2,048                5           41,708
                                    6           20,859
                                    7           10,430
                                    8           5,215
                                    9           2,608
   ==========  ===================  ==========  ======================

5.3 Pipeline
------------

The converter is pipelined with one microrotation per stage. Each multiplier
is split into two partial products in one stage and summed in the next. The
stages are listed below, for a point sampled at gsmp at edge g.

.. table:: Gain converter pipeline

   ============  ====================================================
   Edge          Register
   ============  ====================================================
   g             input register
   g + 1         clamp, anchor sum, hyperbolic residual
   g + 2 to 7    hyperbolic microrotations, shifts 4 to 9
   g + 8         partial products of the exponential correction
   g + 9         corrected sum, the magnitude
   g + 10 to 19  circular microrotations, shifts 0 to 9
   g + 20        residual in radians
   g + 21        partial products of the circular correction
   g + 22        corrected and rounded x and y
   g + 23        I and Q after the quadrant, converter output
   ============  ====================================================

5.4 Accuracy
------------

Every output lies within 1 LSB (2^-13) of 8,192 e^L (cos 2 pi phase, sin 2 pi
phase), with L the clamped log-amplitude in neper, for every input that the
generator can present (log-amplitude -8,192 to 8,191, every phase). model/gain.py
is the bit-accurate model of the converter, and its error against double
precision was measured as listed below. The exhaustive sweep is run by
``python3 model/gain.py --every``.

.. table:: Converter error

   ==================================================  ===========  ===========
   Inputs                                              Largest      RMS
   ==================================================  ===========  ===========
   Log-amplitude -8,192 to 8,191, every phase          0.978 LSB
   1,048,576 points: every log-amplitude of the        0.955 LSB    0.310 LSB
   16-bit range with a random phase, every phase at
   the largest and at a middle log-amplitude, the
   rest at random
   ==================================================  ===========  ===========

Rounding to 13 fraction bits alone accounts for 0.5 LSB of the largest error
and 0.29 LSB of the RMS error.

6 Word gather
=============

The gather packs the converted points into the interpolator's 128-bit bank
words. Within a column the points arrive in row order, so the word of rows
8m, 8m + 2, 8m + 4 and 8m + 6 closes on row 8m + 6 and the word of the odd rows
closes on row 8m + 7. Only points 0 to 2 of each parity are buffered. A word
goes to the broadcast register in the edge after its closing point leaves the
converter, with bank 2 x (row mod 2) + (column mod 2), address (column / 2) x
6 + row / 8, and point p in bits 32p + 31 to 32p, I above Q. The word of row
47 in column 63 carries the commit token. A segment gives 768 words.

7 Broadcast and stations
========================

The broadcast register loads at every edge. It takes a PATTERN word when the
parser has one, otherwise the gather's word. The two never meet, because
PATTERN is refused while the generator runs and generator words are dropped
while it is stopped. The dr fields (window readable, Y, X and the window top)
and the icfg fields are loaded at every edge.

Each instance has one station in the channel west of it. A station registers
the tw, dr and icfg buses (141, 33 and 36 bits) for its instance, the
instance's ist_underrun bit on the way back, and the instance's stage of the
reset pipeline. Every instance therefore sees every bus one edge after the
broadcast register, in the same cycle. An underrun bit reaches STATUS one edge
after the instance's ist_underrun register.

8 Status registers
==================

The registers read by READ are given in the interface specification (section
5). The top logic defines their timing as follows.

.. table:: Status register timing

   ===============  ===============================================================
   Register         Content
   ===============  ===============================================================
   CYCLE            edges since the top logic left reset, as after the READ's edge a
   COMMITS          commits since reset, counted at the window's commit edge
   START_STAMP      CYCLE in the cycle in which the generator presented the point
                    of row 0, column 0 of the newest segment on gsmp
   SEGMENT_PERIOD   difference of the last two START_STAMP values, 0 until two
                    segments have started since the last RUN start
   ROW_POSITION     dr row of the broadcast register
   COLUMN_POSITION  dr column of the broadcast register
   ===============  ===============================================================

9 Reset
=======

rst_n is registered at the west edge, again in the middle of the top logic
region, and a third time for each level: once for the top logic, once for the
generator, and once in each station for its instance. Every level, the top
logic included, therefore acts on the reset three edges after the pin. The
pipeline registers carry no reset of their own and hold the pin's value after
three edges.

scn_ready and rpl_valid are also cleared by the pin directly, so both are low
after the first edge that samples rst_n low. A beat transferred at that edge
is lost without a reply. scn_ready rises three cycles after the first edge
that samples rst_n high, when the top logic and both partition types have left
reset. The coefficient streams are driven by the interpolators, which act on
reset three edges after the pin, so coefK_valid can stay high for those three
cycles.

Every top logic register that holds a valid bit, a state or a count is reset
synchronously, and its clock gate is held open during reset. One edge of reset
at the third stage clears the top logic, so a reset of one cycle at the pin is
enough for it. The strip's minimum of 16 cycles is set by the interface
specification and leaves 15 cycles of margin for the top logic.

10 Depths for verification
==========================

The fixed depths that a testbench needs to time the broadcast at the ports
are listed below. Edge a is the edge at which the last beat of the packet is
accepted, and edge g the edge at which the top samples a point on gsmp.

.. table:: Fixed depths

   ========================  ==========  =====================  ==========  ===========
   Path                      From        Broadcast register     Station     Instance
                                                                            input
   ========================  ==========  =====================  ==========  ===========
   DRIFT_VEL, DRIFT_COL      a           a + 4                  a + 5       a + 6
   PATTERN word              a           a + 2                  a + 3       a + 4
   COMMIT (dr newest slot)   a           a + 4                  a + 5       a + 6
   ELEM_WRITE                a           a + 2                  a + 3       a + 4
   UNDERRUN_CLR, instance k  a           a + 3 + k              a + 4 + k   a + 5 + k
   Generator word            g           g + 24                 g + 25      g + 26
   ========================  ==========  =====================  ==========  ===========

The UNDERRUN_CLR depths hold when no ELEM_WRITE is sent in those cycles. A
reply is pushed at a + 1 and reaches rpl_valid after a + 2 at the earliest.

11 Choices left open by the interface
=====================================

The interface specification leaves these points open, and the top logic
settles them as follows:

- The interface asks coefK_valid to be low while rst_n is low. The
  interpolators see the reset three edges after the pin, so coefK_valid falls
  three cycles later than scn_ready and rpl_valid.
- A beat transferred at the first edge that samples rst_n low is lost.
- UNDERRUN_CLR reaches the instances one cycle later than an ELEM_WRITE, and
  the four writes wait for cycles without an element write.
- An ELEM_WRITE of element 31 is refused with RANGE, as any element of
  ELEMENTS or more.
- Points are dropped for 32 cycles after a RUN that starts or stops the
  generator, and grants are not sent in that time.
- Grants leave with at least one idle cycle between two pulses.
- START_STAMP is taken when the first point of a segment is presented on
  gsmp, not when its word is broadcast.

12 Verification
===============

Three unit tests in tests/unit/top check the top logic with Verilator. Each
runs from the repository root.

.. table:: Unit tests

   ===================  ============================================================
   Script               Test
   ===================  ============================================================
   run_gain.sh          sfg_gain against model/gain.py on 154,717 points: every
                        log-amplitude, every phase at the largest gain, 3,645
                        points at the clamp, anchor, octant and quadrant edges,
                        and 20,000 random points, with random idle cycles
   run_top.sh           tuba_sfg with a generator and an interpolator that only
                        behave at their ports: resets and replies, element writes
                        and range errors, PATTERN and COMMIT, underrun clears,
                        drift against an exact model over 30,000 cycles, refusals
                        while running, four generator segments against
                        model/gather.py, grants, stop in mid-segment, a held
                        reply stream and a reset in mid-traffic
   run_generator_path   tuba_sfg with the generator partition's RTL: the power-law
   .sh                  table, seed and segments of tests/cases, three segments
                        of words at station 0 against the model
   ===================  ============================================================

All three pass. run_gain.sh finds every point bit-exact. run_top.sh passes 136
checks and confirms the depths of section 10 and that all four stations carry
the same buses in every cycle. run_generator_path.sh finds all 2,304 words
equal to the model, three commits, and a SEGMENT_PERIOD of 8,192 cycles.
