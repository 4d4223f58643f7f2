==========================
tuba-sfg generator
==========================

1 Design
========

The generator partition (tuba_gen, instance u_gen) synthesizes the frozen
ground pattern of phase and log-amplitude in tiles of 64 x 64 points. Each
tile starts as a Hermitian spectrum of Gaussian noise, keyed on the seed,
the tile number and the wavenumber. The noise is shaped by a programmable
power-law table that holds the weak-scatter Fresnel filters, and one complex
inverse FFT of 64 points is run over the rows and then over the columns of
the tile through a transpose store. The real part of the result is the phase
and the imaginary part the log-amplitude. The last 16 rows of each tile are
kept and blended into the first 16 rows of the next one, and rows 0 to 47
after blending form one segment.

The data path, in pipeline order, is listed below.

.. table:: Units

   ================  ==============  ==================================================
   Unit              Module          Content
   ================  ==============  ==================================================
   Sequencer         gen_sequencer   frame counter, frame history, credits, tile number
   Configuration     gen_config      seed, run flag, table writes
   Noise source      gen_noise       canonical wavenumber, hash, Gaussian
   Power-law table   gen_table       index function, one sram_256x32
   Shaper            gen_shaper      X = (w_phase + j w_logamp) S
   IFFT              gen_ifft        64-point radix-2^2 SDF, decimation in time
   Transpose store   gen_transpose   four sram_256x128, write queue
   Crossfade         gen_crossfade   one sram_256x128, blend multipliers
   ================  ==============  ==================================================

The ports are given in the interface specification, section 7. Every port
except clock, reset and scan is registered next to its pin. scan_out is tied
low in the RTL, because the chains are stitched after synthesis.

2 Operation
===========

2.1 Tile schedule
-----------------

The sequencer runs in frames of 64 cycles. A tile is 128 consecutive frames.
Frames 0 to 63 are the row pass, in which frame ky feeds the IFFT with the
64 wavenumbers kx of spectrum row ky in bit-reversed order. Frames 64 to 127
are the column pass, in which frame 64 + x reads column x of the transpose
store in bit-reversed ky order. The column pass follows the row pass with no
idle cycle, so a tile takes exactly 8,192 cycles. The pipeline is never
stalled. A frame that is not part of a tile is an idle frame, and it carries
zeros through the IFFT.

The IFFT output of a row-pass frame is row ky of the half-transformed tile in
natural x order, and it is written to the transpose store. The IFFT output of
a column-pass frame is column x of the tile in natural row order, and it goes
to the crossfade.

2.2 Segment output
------------------

The points of a segment leave on gsmp in column order, columns 0 to 63, and
within a column in natural row order, rows 0 to 47. A column occupies 64
cycles, 48 with gsmp_valid high followed by 16 with it low (rows 48 to 63,
which go only to the crossfade store). gsmp_last is high with the point of
row 47 in column 63. A segment therefore has 3,072 points, and its last
point leaves 4,079 cycles after its first.

The output formats are given in the interface specification, section 7.
gsmp_phase holds the low 16 bits of the 18-bit field phase, so the phase
wraps modulo one turn. gsmp_logamp is the 14-bit field log-amplitude sign
extended to 16 bits.

2.3 Grants and credits
----------------------

The generator produces one segment for each grant. A gen_go pulse adds one
credit, and the credit count saturates at 3. At each tile boundary the
sequencer starts the next tile if a credit is available, counting a grant
registered in the same cycle, and consumes that credit. Otherwise it runs
one idle frame and checks again at the end of it. A grant that arrives while
idle frames run therefore starts its tile at the next frame boundary, up to
63 cycles later than an immediate start. While the generator is stopped,
gen_go is ignored.

2.4 Start and stop
------------------

A write of 1 to the run register while stopped starts the generator. The
start is itself a tile boundary, so a grant sampled at the pin with the run
write starts tile 0 at once. The effects of configuration events are
listed below.

.. table:: Configuration events

   ==========================  =================================================
   Event                       Effect
   ==========================  =================================================
   Reset                       seed 0, stopped, credits 0, tile number 0, blend
                               flag clear, write queue empty, gsmp_valid and
                               gsmp_last low
   Run written 1 when stopped  credits cleared (a grant in the same cycle
                               counts), tile number 0, blend flag clear, frame
                               counter restarted, tile boundary
   Run written 1 when running  no effect
   Run written 0               stop: every frame and point in flight is
                               dropped, the write queue is emptied
   Table or seed write         taken only while stopped, ignored while running
   Address 0x102 to 0x1FF      ignored
   ==========================  =================================================

A segment cut short by a stop is not resumed. After the next start the
generator produces segments 0, 1, 2 and so on again, exactly as after the
first start with the same seed and table.

2.5 Cycle counts
----------------

The cycle counts seen at the ports are given below. Edge E is the edge that
registers the named input at the pin, and "first point" is the first edge
at which the testbench samples gsmp_valid high.

.. table:: Port timing

   ==========================================  ================================
   Case                                        Cycles
   ==========================================  ================================
   Run write with a grant at edge E            first point at E + 4,204
   Grant at edge E while idle frames run       first point at E + 4,204 + w,
                                               w = 0 to 63 (frame alignment)
   Same grant, last point of the segment       E + 8,283 + w, at most
                                               E + 8,346
   Tile start to its first point on the pins   4,202
   First point of segment n to that of n + 1   8,192 while credits remain
   Stop write at edge E                        gsmp_valid sampled high at
                                               most up to edge E + 2
   ==========================================  ================================

The tile start is the first cycle of the tile's frame 0 at the sequencer.
The 4,202 cycles are the 4,096 cycles of the row pass and the 106 cycles of
pipeline from the sequencer to the output register listed in section 5.1.

3 Noise source
==============

3.1 Hash
--------

Wavenumbers kx and ky run from 0 to 63 and are taken modulo 64. The point
(kx, ky) has the index n = 64 ky + kx, and its conjugate partner (-kx, -ky)
has the index n' = 64 (-ky mod 64) + (-kx mod 64). The canonical member of
the pair is the one with the smaller index, c = min(n, n').

The hash has the round function and key schedule of Threefry-2x32 with 13
rounds. The key is (k0, k1) = (seed, tile number), with
k2 = 0x1BD11BDA xor k0 xor k1, and the counter is (c, 0). The state words
start as x0 = c + k0 and x1 = k1. Round r (r = 0 to 12) computes
x0 = x0 + x1 and then x1 = rotl(x1, R[r mod 8]) xor x0, with
R = 13, 15, 26, 6, 17, 29, 16, 24. After rounds 3, 7 and 11, with s = 1, 2
and 3, the key is injected: x0 = x0 + k[s mod 3] and
x1 = x1 + k[(s + 1) mod 3] + s. All arithmetic is modulo 2^32. The hash
takes one pipeline stage for each round and each injection.

3.2 Gaussian
------------

Each output word gives one Gaussian value as the sum of its four bytes minus
510. The value is an integer from -510 to 510 with a standard deviation of
147.8, and it is exact in every tool. The complex sample is S = g(x0) +
j g(x1). For the non-canonical member (n' < n) the imaginary part is
negated, and at the four self-conjugate points (kx and ky each 0 or 32) it
is zero. The spectrum is therefore Hermitian, and each field comes out of
the IFFT real apart from rounding.

4 Power-law table
=================

4.1 Index function
------------------

The table is addressed by the squared radius of the wavenumber. kx and ky
are read as 6-bit two's complement numbers (-32 to 31), and
q2 = kx^2 + ky^2 runs from 0 to 2,048. The address is q2 itself for q2 below
64. Above that, with e the position of the leading one of q2 (6 to 11), the
address is 32 (e - 4) + m, where m is the five bits of q2 below the leading
one. The steps are thus exact up to q2 = 63 and 1/32 of an octave of q2 above.
Addresses 225 to 255 are never read.

4.2 Word format
---------------

A table word holds the phase weight in bits 31:16 and the log-amplitude
weight in bits 15:0, each a 16-bit two's complement integer. The word at
address 0 belongs to the mean and should be 0. Writes are taken only while
the generator is stopped, because the table is read on every row-pass cycle
and has a single port. A table write is done at the second edge after its pin
edge.

The field that a weight produces follows from section 5.2. Both fields come
from the same complex transform, so one weight unit is 2^-16 turn of phase
or 2^-12 neper of log-amplitude, and the same weight value means 0.39 times
as much physically in the log-amplitude field as in the phase field.

4.3 Default table
-----------------

The default table (model/power_law.py, default_table) is a weak-scatter
spectrum with a power law of spectral index p, an outer-scale wavenumber q0
and a Fresnel wavenumber qF, all in cycles per tile. With q2 taken at the
centre of each address's range, the weights are

   w_phase  = round(A (q2 + q0^2)^(-p/4) cos(q2 / qF^2))

   w_logamp = round(0.3927 A (q2 + q0^2)^(-p/4) sin(q2 / qF^2))

where 0.3927 = 4,096 x 2 pi / 65,536 converts radians of phase into the
log-amplitude unit. The constants are listed below.

.. table:: Default table constants

   ========  ========  ===================================================
   Symbol    Value     Meaning
   ========  ========  ===================================================
   p         11/3      spectral index of the two-dimensional phase screen
   q0        1         outer-scale wavenumber, cycles per tile
   qF        5         Fresnel wavenumber, cycles per tile
   A         60,000    phase scale
   ========  ========  ===================================================

Over 32 tiles (seed 11) the model gives a phase standard deviation of 0.96
radian and a log-amplitude standard deviation of 0.32 neper. The largest
weight is 31,758, the largest transpose-store value 18,177 (55% of full
scale), and no stage saturates.

5 Arithmetic
============

5.1 Pipeline schedule
---------------------

Every unit sees the sequencer through a registered view, a copy of the
frame counter and of the last three frame descriptors taken a fixed number
of cycles later. No tag travels with the data before the IFFT output. The
stages are listed below, counted from the cycle in which the sequencer
holds a sample (cycle 0).

.. table:: Pipeline schedule

   =======  ====================================================================
   Cycle    Register loaded for the sample
   =======  ====================================================================
   1        canonical index
   2        key injection 0
   3 - 18   13 hash rounds and three key injections
   17       squared radius (table view at 16)
   18       table address presented to the macro
   19       byte sums, table word out of the macro
   20       Gaussian S and weights
   21, 22   shaper partial products, products
   22       transpose read presented to a bank (read view at 21)
   23       shaped X
   24       IFFT input register (row pass X, column pass store point, else 0)
   99       IFFT output register (result view at 99)
   100      row pass: rounded store point; column pass: field point
   101      row pass: write queue entry, presented to its bank unless held
   102      column pass: blend multiplier inputs (new point, old point, weights)
   105      column pass: blended point
   106      output register on the pins
   =======  ====================================================================

5.2 Fixed-point formats
-----------------------

All values are two's complement integers. The formats are listed below.

.. table:: Formats

   =========================  =======  =========================================
   Quantity                   Bits     Definition
   =========================  =======  =========================================
   S, real and imaginary      11       byte sum minus 510, -510 to 510
   Weights                    16       table word fields
   X, real and imaginary      16       (w S + 2^9) >> 10, never saturates
   IFFT stage 1, 2            17, 18   exact
   IFFT twiddle 1, stage 3    19, 20   exact
   IFFT stage 4, twiddle 2    20       saturated
   IFFT stage 5, 6            20       saturated
   Transpose store point      16, 16   sat((y + 1) >> 1), real in bits 31:16
   Field phase                18       sat(real part), 2^-16 turn
   Field log-amplitude        14       sat(imaginary part), 2^-12 neper
   Crossfade store point      32       phase in bits 31:14, log-amp. in 13:0
   =========================  =======  =========================================

Here >> is an arithmetic shift and sat limits to the range of the target
width. The IFFT does not scale. Its output is the unnormalized inverse DFT,
because a steep spectrum is concentrated in a few wavenumbers and hardly
grows in either pass. Apart from rounding, the whole chain gives

   phase + j log-amplitude = 2^-11 x sum over k of
   (w_phase(k) + j w_logamp(k)) S(k) e^(j 2 pi (kx x + ky y) / 64)

and the table alone sets the amplitude. A table must be scaled so that no
stage saturates. A flat spectrum grows much more in each pass than a steep
one and needs correspondingly smaller weights.

The field saturates at 2 neper of log-amplitude, where the top's 16-bit
gain with 13 fraction bits (at most 4) is exceeded anyway, and at 2 turns
of phase, more than twelve standard deviations of the default table.

5.3 IFFT
--------

The IFFT is a radix-2^2 single-delay-feedback pipeline in decimation-in-time
order. It takes one sample per cycle in bit-reversed order and delivers the
frame in natural order. Its stages are listed below in pipeline order.
Position t is the place of a sample in its frame as it enters the stage.

.. table:: IFFT stages

   =========  =====  ====================================================  =======
   Stage      Delay  Operation                                             Latency
   =========  =====  ====================================================  =======
   1          1      butterfly at distance 1                               2
   2          2      b multiplied by +j where t[0] = 1, butterfly          3
   Twiddle 1  -      multiply by W16^(rev2(t[3:2]) x t[1:0])               3
   3          4      butterfly at distance 4                               5
   4          8      b multiplied by +j where t[2] = 1, butterfly          9
   Twiddle 2  -      multiply by W64^(rev2(t[5:4]) x t[3:0])               3
   5          16     butterfly at distance 16                              17
   6          32     b multiplied by +j where t[4] = 1, butterfly          33
   =========  =====  ====================================================  =======

W_N = e^(+j 2 pi / N), and rev2 swaps the two bits of its argument. A
butterfly stage stores the first half of each group of 2 x delay samples,
then sends out a + b and stores a - b while the second half arrives, and
sends out the stored differences while the next group's first half
arrives. Its output register adds one cycle to the delay. A butterfly
registers its half and turn flags from the position one cycle ahead, which
the IFFT receives one cycle before the sample. The twiddle coefficients are
cos and sin scaled by 2^14 and rounded, looked up one cycle ahead and
registered in radix-4 Booth code. A twiddle stage computes
(a c - b s + 2^13) >> 14 and (a s + b c + 2^13) >> 14 over two multiplier
stages and one adder stage. Every multiplier is split into two partial
products in its first stage; in a twiddle these are the sums over the low
and the high four Booth digits, and the carry in of each fourth digit is
added in the second stage.

The latency from a frame's first sample in the input register to its first
sample in the output register is L = 75 cycles, the sum of the column
above. Frames follow each other with no gap, and every stage derives its
position from the input position minus its own offset, so an idle frame or
a new start needs no flush.

5.4 Transpose store
-------------------

The store is four sram_256x128 banks. A word holds four consecutive x of one
row ky, point p (x = 4 (x / 4) + p) in bits 32p+31:32p. Row ky is in
bank ky / 16 at address (ky mod 16) x 16 + x / 4, so one tile fills the
store exactly. A row-pass frame writes 16 words, one every 4 cycles. The
column pass reads position i of column x from row ky = rev6(i), one bank per
cycle in the order 0, 2, 1, 3, and reads each word four times, once for each
of its columns.

Every write passes through a write queue of four words. The head word is
presented to its bank in any cycle in which that bank is not read, and it
waits otherwise. Rows 0 to 47 are written before the column pass begins, so
only the last 16 rows of the row pass (bank 3) meet the column pass, and
bank 3 is read once every four cycles. A write is therefore held for at most
one cycle and the queue never holds more than one word. With L = 75 the
writes fall one cycle before the bank 3 reads in every group of four, and no
write is held at all.

5.5 Latency bound
-----------------

The column pass starts on the cycle after the last row-pass sample enters
the IFFT. Let the IFFT input register hold row-pass sample 0 in cycle I,
let Lw be the cycles from the output register holding a word's last point
to the write being presented to the bank, let Lr be the cycles from a read
being presented to its point being in the IFFT input register, and let h be
the cycles that the write is held in the queue. The tightest case is row
63. Its word with x = 0 to 3 is presented for writing in cycle
I + 4,032 + 3 + L + Lw + h. Column 0 needs row 63 at position rev6(63) = 63,
in cycle I + 4,096 + 63, so the read is presented in cycle I + 4,159 - Lr.
The write must come at least one cycle before the read, so

   L + Lw + Lr + h <= 123.

Every other row and column has more slack. The bound of 110 cycles on
L + Lw + Lr keeps 13 cycles in reserve for holds in the write queue, more
than the queue could ever hold. The implementation has L = 75, Lw = 2 and
Lr = 2, 79 cycles in all, and h = 0.

The next tile's row pass writes row ky, word x / 4, in cycle
I + 8,192 + 64 ky + x + 3 + L + Lw or later, and the column pass of the
current tile has read that word for the last time by cycle
I + 4,096 + 64 (4 (x / 4) + 3) + 63, which is always earlier.

6 Crossfade
===========

6.1 Store map and schedule
--------------------------

The crossfade store is one sram_256x128. Rows 48 to 63 of column x are kept
at address x x 4 + (row - 48) / 4, point (row - 48) mod 4 of the word. The
column pass of a tile reads the four words of column x while the IFFT output
register holds rows 1, 5, 9 and 13 of that column, and writes them while it
holds rows 52, 56, 60 and 0 (row 0 of the next column). Each word is thus
read for the blend before the same column of the current tile overwrites it,
and the store never sees a read and a write in one cycle.

6.2 Weights
-----------

Row r (0 to 15) of a tile is blended with row 48 + r of the previous tile,
point by point and field by field:

   out = sat((new x w_new(r) + old x w_old(r) + 2^15) >> 16)

with w_new(r) = round(2^16 sin((2r + 1) pi / 64)) and
w_old(r) = round(2^16 cos((2r + 1) pi / 64)). The weights are
power-complementary, so the variance of uncorrelated fields is the same in
every row. Rows 16 to 47 pass unchanged.

6.3 Blend-valid flag
--------------------

The blend-valid flag is cleared by reset and by each start. It is set when a
tile writes the last crossfade word (column 63, rows 60 to 63), at the end of
its column pass. While it is clear, rows 0 to 15 take the new tile with
weight 1, and the store is not read. Segment 0 after a start is therefore
never blended, and no store content from before the start reaches a
segment.

7 Clock gating and reset
========================

Registers that hold for long stretches are clocked through clock_gate
instances, with scan_en on the test enable. They are the seed register, the
tile number with the derived key words, and each of the four write-queue
words. The gate enables include the reset, so that the synchronous reset
reaches those registers.

rst_n is synchronous. Control registers are reset, data registers are not.
Every SRAM enable is held low while rst_n is low, so no macro is accessed
during reset. The single-port check in each wrapper starts once the wrapper
has seen rst_n low.

8 Verification
==============

The reference model is model/generator.py, with generate_segments(seed,
table, count) returning segments 0 to count - 1 after a start. Its
arithmetic follows section 5 bit for bit. The unit test first compares the
model's IFFT with a floating-point inverse DFT, which it must match within
rounding.

The unit test (tests/unit/gen/run.py) writes the default table and a seed,
runs tuba_gen in Verilator with the plain-write SRAM models and the kit's
clock-gate model, and compares every gsmp point, including row, column and
gsmp_last, with the model. The stimulus and the results are listed below.

.. table:: Unit test

   ======================================================  ======================
   Step                                                    Result
   ======================================================  ======================
   Run write with a grant in the same cycle, two more      first point 4,204
   grants                                                  cycles after the run
                                                           edge
   Segments 0 to 2 back to back                            8,192 cycles apart
   Table and seed writes while running                     ignored
   Fourth grant about 3,000 cycles late (idle frames)      first point 4,247
                                                           cycles after the grant
   Stop 1,000 points into segment 4                        last point 2 edges
                                                           after the stop edge
   Four grants while stopped                               ignored
   Restart, five grants 100 cycles later                   exactly segments 0 to
                                                           2, equal to the
                                                           model's
   Points compared                                         22,508, no mismatch
   Bank read and write in one cycle (wrapper assertion)    never
   Write queue                                             peak 1 word, no hold
   ======================================================  ======================

With --icarus the same harness runs in Icarus in four-state mode, where
gsmp_valid, gsmp_last and scan_out must also be low in reset.

A second bench (tests/unit/gen/gen_port_tb.sv, run by run_port.sh and by
signoff as an extra bench of tuba_gen) checks the grant and stop timing of
section 2.5 at the ports, where the strip cannot see it because the top
drops points once its own run flag falls. It checks the first point of a
run write with a grant, exactly one segment for one grant and none without,
a grant while idle frames run, no point sampled later than two edges after
a stop write, grants ignored while stopped, and credits cleared by a start.
The row, column and gsmp_last of every point are checked, and the point
data is not.
