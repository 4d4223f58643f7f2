======================
tuba-sfg specification
======================

1 Design
========

tuba-sfg produces the scintillation fading coefficients for one signal group
of the GNSS array channel emulator. The emulator ASIC carries four such
strips. A frozen random ground pattern of phase and log-amplitude is
synthesized in tiles of 64 x 64 points, converted to complex I/Q gain and
written into four identical interpolators. Each interpolator samples the
drifting pattern at the positions of its array elements and passes one
bilinearly interpolated coefficient per cycle to the convolver array above
it.

The strip is built in ASAP7 and runs on one clock, core_clk, at 1.125 GHz
(889 ps). It has three sign-off levels: the generator partition, the
interpolator partition, which is placed four times, and the top logic that
joins them. The levels are listed below with their sizes after synthesis at
RTL freeze (commit f5956a8). The plan before synthesis counted 25,000 cells
in the generator and 10,000 in the top logic. The generator is larger
because the IFFT's feedback delay lines keep 63 complex words (about 2,500
bits) in registers, and its twiddle multipliers are Booth coded to meet the
period. The top logic is
larger because the gain converter's exponential and rotator take about 11,000
cells. The design is neither padded nor cut to the plan. The cell limit of
each level is the specification's, twice the planned count before synthesis.

.. table:: Levels

   ======================  ===========  ======================  =======  ========  ======  =====
   Level                   Module       Instances               Cells    Planned   Limit   SRAMs
   ======================  ===========  ======================  =======  ========  ======  =====
   Top logic               tuba_sfg     1                       16,845   17,087    20,000  0
   Generator partition     tuba_gen     u_gen                   44,570   44,570    50,000  6
   Interpolator partition  tuba_interp  u_interp0 to u_interp3  16,868   17,095    36,000  12
   Strip as placed                                              128,887  130,037           54
   ======================  ===========  ======================  =======  ========  ======  =====

The Cells column is the synthesized count at RTL freeze. The Planned column
adds the feedthrough (section 6.3), which has not been synthesized yet: 227
buffers in each copy of tuba_interp, and at most 242 tie cells in the top for
the feedthrough inputs that no lane drives. Every planned count lies within
its limit.

The units of each level are listed below in the order of the data flow.

.. table:: Units

   ======================  =============================================================
   Level                   Units
   ======================  =============================================================
   Top logic               ingress, parser, configuration, drift, gain converter, word
                           gather, broadcast, egress
   Generator partition     noise source, power-law table, spectrum shaper, IFFT,
                           transpose store, crossfade
   Interpolator partition  input registers, bank write, element table, address, read
                           select, bilinear lane, output registers, feedthrough
   ======================  =============================================================

The sizing parameter is ELEMENTS, the number of array elements served by one
interpolator. It may be set from 12 to 24, and it is 24 (tuba_pkg), so each
element is updated every 24 cycles. It sizes the element table and the
round-robin counter. The element index port is five bits
wide for every legal value, so the interface does not change with ELEMENTS.

2 Data flow
===========

2.1 Generator
-------------

The generator builds one tile in exactly 8,192 cycles and sends the 3,072
points of its segment to the top logic. A counter-based hash of the seed, the
tile number and the wavenumber gives one complex Gaussian sample per cycle. The
hash is keyed on the canonical member of each conjugate pair (kx, ky) and
(-kx, -ky), and the other member takes the complex conjugate, so the spectrum
is Hermitian for both fields. The four self-conjugate wavenumbers get a real
value.

The power-law table holds the phase and log-amplitude weights with the
weak-scatter Fresnel filters folded in. The shaper multiplies each sample by
(w_phase + j w_logamp), so one complex inverse FFT yields phase as its real
part and log-amplitude as its imaginary part. The table is written by
configuration packets while the generator is stopped.

The IFFT is one pipelined 64-point radix-2^2 single-delay-feedback unit in
decimation-in-time order, with bit-reversed input and natural-order output.
The noise source produces the row pass in bit-reversed kx order and the column
pass reads the transpose store in bit-reversed ky order, so no reorder buffer
is needed. The 4,096 row-pass samples of a tile are followed by its 4,096
column-pass samples with no idle cycle. This holds only if the IFFT latency,
from the first sample of a frame in to its first sample out, plus the write
and read latency of the transpose store, is at most 110 cycles.

The crossfade blends the last 16 rows of tile n-1 into the first 16 rows of
tile n with power-complementary weights (the cosine and sine of a quarter-turn
ramp), which keeps the field variance equal in every row. Segment n is rows 0
to 47 of tile n after blending. Rows 48 to 63 go to the crossfade store for
the next tile. A blend-valid flag is cleared by reset and by each start of the
generator, and it is set once a tile has written rows 48 to 63. Until then the
new tile takes a weight of 1, so no unwritten store content reaches a segment.
The 48 segment points of each column leave in natural row order.

The index function of the power-law table and the formats of the weights,
the IFFT words and the points are given in the generator chapter of this
specification.

2.2 Top logic
-------------

The ingress registers the 64-bit scenario stream at the west edge. The parser
decodes drift commands, configuration writes, pattern writes, segment commits
and register reads, and answers each packet on the 32-bit reply stream. A
packet that is unknown or illegal gets an error reply and has no other effect.
The packet formats, registers and reply codes are given in the interface
specification.

Pattern writes are accepted only while the generator is stopped, and only into
the slot being written. A commit packet makes that slot readable in the same
way as the generator's last word. Pattern writes therefore never reach a bank
that a lane reads, and their ingress depth is fixed.

The drift unit keeps the row position Y modulo 144 rows (three segments) and
the column position X modulo 64 columns, each with 24 fraction bits. It
integrates the velocities at each cycle once two segments are committed and
holds the position before that. The top 8 fraction bits are broadcast.

The gain converter turns each point of phase and log-amplitude into a 16-bit
I/Q gain at one point per cycle. The exponential follows the table-anchored
hyperbolic method of Poczekajlo et al., "unified integer-only tanh and sigmoid
kernel", ICCS 2026, sections 3.2 to 3.4. An anchor table is followed by six
microrotations whose directions are taken from the residual angle and by a
linear final correction, and exp(x) is formed as cosh(x) + sinh(x). A
pipelined circular CORDIC then rotates the magnitude by the phase.

The word gather packs four points of one column and one row parity into a
128-bit word, which is the interpolator's SRAM word. The broadcast register
sends the word with its slot, bank and address, and it carries the drift
position and the window state at every cycle. Segment n is written into slot
n mod 3 and is committed once its last word has been broadcast. The top also
grants the generator one segment at a time on gen_go (section 8).

The converter, gather and broadcast stages are given in the top logic chapter
of this specification.

2.3 Interpolator
----------------

Each interpolator holds three 48-row segments in twelve 256x128 banks. One
segment is written while the other two are read, so a bank is never read and
written in one cycle.

The lane serves one element per cycle in round-robin order, so each element is
updated every ELEMENTS cycles. It adds the element's offsets to the broadcast
position, splits the row and the column into an integer part and an 8-bit
fraction, and reads the four neighbours (r, c), (r, c+1), (r+1, c) and
(r+1, c+1) from the four parity banks in one cycle. Column c+1 wraps modulo
64, and row r+1 may fall in the next slot.

A read is legal only if row r+1 is committed. Otherwise the lane reads rows
R-1 and R, where R is the newest committed row, puts the whole row weight on
R, and sets the sticky underrun bit of the instance, which returns to the top
on ist_underrun. The lane therefore never reads the slot being written.

Bank-local logic selects the 32-bit point from each 128-bit word and registers
it next to the macro's pins. The bilinear lane interpolates I and Q, and the
output registers drive the coefficient, the element index and valid at the
north edge. The arithmetic of the lane is given in the interface
specification, section 6.4, and its pipeline in the interpolator chapter of
this specification.

3 Memories
==========

The strip contains 54 single-port SRAMs of two kit macros, each behind one
wrapper module per macro type. They are listed below.

.. table:: SRAMs

   ================  ===============  =====  =====  ====================================
   Unit              Macro            Each   Total  Contents
   ================  ===============  =====  =====  ====================================
   Power-law table   fakeram7_256x32  1      1      phase and log-amplitude weights
   Transpose store   fakeram_256x128  4      4      one tile after the row pass
   Crossfade store   fakeram_256x128  1      1      rows 48 to 63 of the previous tile
   Segment banks     fakeram_256x128  12     48     three segments of I/Q gain
   ================  ===============  =====  =====  ====================================

Every 256x128 word holds four 32-bit points, point p in bits 32p+31 to 32p.
The address maps are given below, where x is the column, ky the row-pass
wavenumber, row the row within the tile or the segment, and / an integer
division.

.. table:: Address maps

   ================  ========================================  ========================  ================
   Store             Macro                                     Word address              Point
   ================  ========================================  ========================  ================
   Transpose store   bank ky / 16                              16 (ky mod 16) + x / 4    x mod 4
   Crossfade store   one                                       4 x + (row - 48) / 4      (row - 48) mod 4
   Segment banks     4 slot + 2 (row mod 2) + (x mod 2)        6 (x / 2) + row / 8       (row / 2) mod 4
   ================  ========================================  ========================  ================

The transpose and crossfade maps fill all 256 words. A segment uses 192 words
of each segment bank, and the four neighbours of a lane read always fall in
four different parity banks, across the wraps at rows 47, 95 and 143 and at
column 63 as well.

No macro may be read and written in one cycle. In the interpolator the slot
discipline of section 2.3 guarantees this. In the transpose store the column
pass reads the banks in turn, one each cycle, while the last 16 rows of the
row pass write bank 3 once every four cycles. A write that meets a read on its
bank waits in a write queue of four words, so no bank is read and written in
one cycle at any IFFT latency. The crossfade store reads its words during the
first 16 rows of each column and writes them during rows 48 to 63, so its
reads and writes fall in different cycles and each word is read before it is
overwritten. Both SRAM wrappers assert that no read and write fall in one
cycle. The check starts at the first edge at which the wrapper sees rst_n low,
because before that the enables hold power-up values.

The kit's simulation models OR each write into the old word. The sign-off tool
corrects this in its own runs, the testbench runs among them. The project's
own simulations, the four-state reset run and the scan shift run, use the
plain-write models in tb/models, which keep the kit's pins. The testbench
checks that a rewritten word reads back its new value.

4 Clocks, reset and modes
=========================

4.1 Clock and modes
-------------------

core_clk is the only clock, and there is no asynchronous domain. The clock
uncertainty is 27 ps for setup and 8 ps for hold. Setup is checked at SS,
0.63 V and 100 C, and hold at SS and FF, with an on-chip variation of 5%. The
SRAMs get 10% because their timing models are typical only. The two modes
are listed below.

.. table:: Modes

   =====  ========  ========  ===========  ==============
   Mode   Clock     Period    Case         Port delays
   =====  ========  ========  ===========  ==============
   func   core_clk  0.889 ns  scan_en = 0  section 7.1
   shift  core_clk  10.0 ns   scan_en = 1  3.0 ns
   =====  ========  ========  ===========  ==============

The design has full scan in twelve chains, two in each placed partition and
two in the top logic. The chains of u_interp1 to u_interp3 begin with the
flops of the station west of each (section 6.4). The pin assignment of the
chains is given in the interface specification. Clock gates are instantiated
through a wrapper on the kit's integrated clock gate, whose test enable is
driven by scan_en.

4.2 Reset
---------

rst_n is the only reset and it resets the whole strip, so the strip has one
reset domain. It is synchronous to core_clk and active low. It is registered
at the west edge and passed to every level through reset registers of equal
depth, three registers in all. Each level enters reset three cycles after the
pin falls and leaves it three cycles after the pin rises, so no partition
leaves reset while a neighbour is still in it.

Every register that holds a valid bit, a handshake flag, a state or a count is
reset directly, including a flag that is loaded only with a packet header and
a valid bit that would clear a cycle after the run flag in any case. Registers
that carry only data behind a valid bit are not reset. A clock gate in front of
registers that are reset is held open while reset is asserted. No pipeline is
cleared by draining, which matters for the generator, whose pipelines are about
a hundred cycles deep.

rst_n must be held low for at least 16 cycles. The reset pipeline is three
registers deep and is filled with reset after three edges. At the next edge,
three cycles after the first edge that samples rst_n low, every level clears
the state that a reset must clear:

- the scenario and reply handshakes (scn_ready and rpl_valid low)
- the parser and its reply queue
- the window, drift and broadcast registers, the broadcast stations and the
  partitions' input registers
- the generator's pipelines, write queues and blend-valid flag
- the lanes, the element tables and the coefficient output registers

One edge of reset at each level is therefore enough, and a reset of one cycle
at the pin would reach every level for one edge. The minimum of 16 cycles
leaves a margin of 15 cycles over that.

A reset also clears the configuration registers, the run flag, the status
registers and the underrun bits, as listed in the interface specification. It
does not clear any SRAM, the power-law table included. The weights must
therefore be written after power-up before the first run, and the coefficient
streams stay invalid until two segments have been committed after a start.

Because the parser is cleared, the first beat accepted after a reset is taken
as a header. A packet that was partly received when the reset came is lost
without a reply. A reset in mid-traffic drops every point and coefficient in
flight. A tile word or TABLE_WRITE accepted before the first edge that
samples rst_n low may still be written, without a reply.

5 Floorplan
===========

5.1 Strip
---------

The strip is 1,253 x 162 um, with an aspect ratio of 7.7. It lies between
the per-element convolver array on the north and the satellite signal
generators on the south. The regions are listed below from west to east.

.. table:: Regions

   ======================  ==========  ==========  ======  ============
   Region                  Width (um)  Core (um)   Macros  Utilization
   ======================  ==========  ==========  ======  ============
   tuba_gen                189         189 x 140   6       54%
   Top logic region        42          42 x 161    0       about 35%
   Channel (4)             10.4        10 x 150    0
   tuba_interp (4)         244         244 x 150   12      52%
   ======================  ==========  ==========  ======  ============

Each interpolator has a channel of about 10 um on its west side, so the
instances repeat at a pitch of 254.016 um. The partitions stand on a grid of
1.728 um in x and 8.64 um in y, the least common multiple of the site, the
rows and the M4 to M7 track pitches, so that every partition pin lies on the
top's routing tracks. The generator stands 1.728 um from the west edge and
the first interpolator at 243.648 um, and the last ends at 1,249.7 um. The
generator is 189 um wide, against 139 um in the plan, because its netlist
has 44,570 cells against the planned 25,000. In height, the generator leaves
a channel of 8.4 um along its south edge and the interpolators stand 8.64 um
above the south edge.

The generator sits at the west end because it routes on M6, so no horizontal
top route can cross it. The channel on its south edge carries the scenario
and reply streams, clock, reset and scan from the west edge to the top logic
region. The 127 west pins stand in that channel between 0.4 and 8.3 um, on
every second M4 track (0.096 um apart) and on every second M6 track (0.128
um apart) below the channel's own supply pair at 6.8 to 8.1 um, so every pin
has a free track beside it. The slots of both layers are taken in order of
height and spread evenly over the pins. The
coefficient pins are on M5 only, above their interpolator.

The rows south and north of each interpolator are cut along its width, and
so are the rows in the 1.7 um sliver west of the generator. No cell stands
there, and the top's routing is closed there on M2 to M4 (and on M5 and M6
in the south), so that the bus hops cannot pass the interpolators outside
the bus band (section 6). The first eight rows along the south edge (0.27
to 2.43 um) are the tree strip. They are kept along the whole strip and
left open on every layer, because the clock tree stands in them (section
5.4).

The outline of each level at RTL freeze is listed below. Each is derived
from the cell and macro area measured on the synthesized netlist at the
floorplan and the planned utilization, and held at the planned height.

.. table:: Outlines at RTL freeze

   ===========  ===========  ==========  ============  ==============  ===========
   Level        Die (um)     Area (um2)  Cells (um2)   Macros (um2)    Utilization
   ===========  ===========  ==========  ============  ==============  ===========
   tuba_interp  244 x 150    36,600      2,664         16,854          53.6%
   tuba_gen     189 x 140    26,460      6,673         7,374           53.3%
   tuba_sfg     1,253 x 162  202,986     2,853         172,860         86.9%
   ===========  ===========  ==========  ============  ==============  ===========

The interpolator's measured area at 52% would need 37,500 um2. Its planned
width is kept because 53.6% lies within the target's band of 3 points. The
top's macros are its five partitions.

Utilization is the standard-cell and macro area over the core area, measured
on the synthesized netlist at the floorplan. The macros alone take 38% of the
generator core and 46% of an interpolator core. The planned utilization then
leaves the cell areas below for the planned cell counts.

.. table:: Utilization

   =====================  =========  ===========  =========  ===========  ==========
   Region                 Core       Macros       Cells      Planned      Per cell
                          (um2)      (um2)        (um2)      cells        (um2)
   =====================  =========  ===========  =========  ===========  ==========
   tuba_gen               19,460     7,374        3,135      25,000       0.125
   tuba_interp            36,600     16,854       2,178      18,000       0.121
   Top logic region       3,840      0            1,344      10,000       0.134
   =====================  =========  ===========  =========  ===========  ==========

5.2 Interpolator
----------------

The twelve banks of an interpolator form one row along its south edge in six
facing pairs, MY on the west and R0 on the east, so the pins of each pair face
a pin channel of at least 6 um. A fakeram_256x128 is 16.72 x 84.0 um, so the
row is 12 x 16.72 + 6 x 6 = 236.6 um long, which fits the 244 um width. The
pin channels hold the bank-local read select and read registers and the write
fan-out. The lane, the element table, the drift registers and the output
registers sit in the north band of 66 um, under the coefficient pins. The
broadcast input pins are on the west edge.

Every interpolator also holds a feedthrough for the lanes of the bus band
(section 6.3). Its pins are on M5 in a narrow strip near the middle of the
width, clear of the banks' pin channels, under the bus band. In the
partition's coordinates the band spans 81.54 to 131.22 um, because the top's
band lies at 90.18 to 139.86 um and the partitions stand at 8.64 um.

The bank row and its halo reach 86.29 um, so the band's lowest 18 rows
(81.54 to 86.40 um) lie over the macros. There the macros' obstruction
covers M1 to M4, and M5 inside the pin strip is closed to the partition's
own wiring, so a pin in those rows could not be joined to a buffer. No lane
uses them. The lanes start in the first row above the halo (86.40 um) and
run up to the band's top edge, except in the rows of the two supply pairs
that the top adds inside the band (section 5.3), which cover 101.9 to
103.9 um and 118.7 to 120.7 um.

Each lane has an input and an output pin at the height of its M6 track
(64 nm pitch), so the top reaches each pin from M6 with one V5, and its
buffer stands in its row between the two. The pins stand in two columns a
few um apart. An eastbound lane enters at the west column and leaves at the
east one, and a westbound lane enters at the east column and leaves at the
west one, so that no lane's two half hops meet on its own track between the
columns. Each column is two M5 tracks 96 nm apart, the outer one for the even
lanes and the inner one for the odd lanes, in the order of section 6.1.

The kit wants 40 nm between line ends on M5 and 34 nm between V5 cuts. Two
pins on one M5 track two M6 tracks (128 nm) apart may therefore be at most
88 nm long, and two pins on adjacent M6 tracks can never share an M5 track,
because their V5 cuts would stand 32 nm apart. The rule holds for each M5
track and not for each row, because the M6 tracks run evenly across the row
boundaries. Lanes stand at least two M6 tracks apart and alternate between a
column's two M5 tracks, so pins on one M5 track stand at least four M6
tracks (256 nm) apart. They are 144 nm long, which leaves 112 nm between
their ends.

The strip lies between two neighbouring pairs of the partition's M5 supply
straps, which repeat every 5.4 um and leave about 5.1 um free between pairs,
so no strap is cut. The partition's own M5 wiring is kept out of the strip by
a routing blockage over the band's height, open only around each pin, and
out of the lanes' rows (86.07 to 131.56 um) over the whole width by wide
blockages between the straps. The partition's abstract covers each layer
that it uses with one obstruction, M5 included, so its M5 obstruction is cut
over those rows, and the top's router can reach the pins. The cut spans the
whole width because the global router takes a block's obstruction on one
layer off the capacity of the layer above: with M5 obstructed under the
band, it offered the top about 4 of the 9 M6 tracks in each cell over an
interpolator (a case of 150 nets across one copy, recorded in the runs). The
partition's vertical wiring crosses those rows on M3.

The generator contains five fakeram_256x128 and one fakeram7_256x32
(8.36 x 42.0 um), 7,374 um2 of macros in all. Its macros are placed by the
generator's floorplan script.

5.3 Layers and power grid
-------------------------

Each level routes on the layers listed below. The partitions stop below the
layers that the top uses over them.

.. table:: Routing layers

   ===========  ==============  ==============================================
   Level        Signal layers   Notes
   ===========  ==============  ==============================================
   tuba_interp  M1 to M5        M6 over it carries the top's bus band only,
                                which drops to the feedthrough pins with V5;
                                its clock nets use M3 to M5, since its M5 is
                                blocked over the lanes' rows, and those below
                                its clock gates keep the default wire rule
   tuba_gen     M1 to M6        M7 above it carries the top's supply straps
   tuba_sfg     M1 to M7        M8 and M9 carry power only
   ===========  ==============  ==============================================

The top's grid is a mesh from M1 to M9 over the whole strip. Its straps are
listed below. A pair is one VDD and one VSS strap.

.. table:: Supply straps of the top

   =====  ==========  ==========  ===========  ==============================================
   Layer  Direction   Width (um)  Pair pitch   Lands on
   =====  ==========  ==========  ===========  ==============================================
   M1/M2  level       0.018       0.54         cell rails (every row)
   M5     upright     0.12        1.35 um      rails, in the channels and the top logic region
   M6     level       0.544       5.6 um       M5 straps and the interpolators' M5 pins
   M7     upright     0.544       5.4 um       M6 straps and the generator's M6 pins
   M8     level       1.8         5.6 um       M7 straps
   M9     upright     1.8         5.6 um       M8 straps; the bumps
   =====  ==========  ==========  ===========  ==============================================

The straps keep to these rules:

- M6 is never wider than 640 nm across its length and M7 never wider than
  640 nm, and neither is an even multiple of 32 nm. Both are 0.544 um.
  M8 and M9 are at most 2 um wide and 1 um apart.
- V6 arrays have a cut pitch of 78 nm. The technology LEF allows V6 cuts
  34 nm apart, and the kit's DRC deck wants 45 nm. V5 (34 nm), V7 (46 nm)
  and V8 (57 nm, cut pitch 114 nm) keep the LEF's spacing, which the deck
  accepts.
- Inside the bus band M6 carries the lanes and, over each interpolator, the
  two supply pairs described below. No other M6 strap and no other supply
  via from M5 to M7 lies in the band, and its only other V5 cuts are the
  lanes' drops to the interpolators' feedthrough pins (section 5.2). M8
  crosses the band and joins only the M7 straps there.
- The interpolators' pins are joined at the crossings of their M5 pins with
  the M6 straps, and the generator's at the crossings of its M6 pins with
  the M7 straps. The static IR analysis feeds a partition's current in at the
  middle of each pin shape, so one M6 pair lies tight against the
  interpolators' pin middle (83.57 um) and one M7 pair against the
  generator's (96.23 um), and the other straps repeat from them.
- The generator's south channel has one M6 pair of its own at its top, and
  the generator's halo reaches the west edge, so no strap is left in the
  sliver beside it.

An interpolator's cells under the band are fed along the partition's own
0.12 um M5 supply pins. Fed only where the top's M6 straps cross those pins
outside the band, sign-off's IR check on tuba_interp route-11 eco-3 read
3.10% on VDD and on VSS against the partition's 1% share, because 55.4 um of
M5 lies between the last strap pair below the band (partition y 80.2 and
80.8 um, strap centres) and the first above it (136.2 and 136.8 um). The run
is recorded as "Interpolator: supply drop under the bus band". The top
therefore adds two M6 VSS/VDD pairs inside the band over each interpolator,
on its 5.6 um lattice, at top y 111.24/111.84 um and 128.04/128.64 um
(partition y 102.60/103.20 and 119.40/120.00 um). They join the
interpolator's M5 pins with V5 and the M7 straps with V6. The longest unfed
span falls to about 22 um, and the drop, which goes with the square of the
span, is expected near 0.5%, an estimate that no run has checked yet. No
lane and no feedthrough pin uses the band rows from partition y 101.9 to
103.9 um and from 118.7 to 120.7 um (top y 110.54 to 112.54 and 127.34 to
129.34 um), and the top's strap script stops if a pin lies under one of
these straps.

The bumps stand in four rows 40 um apart, 32 um apart along a row, VDD and
VSS in turn, with each row shifted by one bump. A bump is a 16 um pad that
lands on every M9 strap of its net beneath it. The feed points are written
into the sign-off configuration from the floorplan by the project's bump
script.

5.4 Clock and reset distribution
--------------------------------

core_clk and rst_n enter on the west edge in the generator's south channel.
rst_n is registered there and passed on as section 4.2 describes.

The clock is distributed by a one-dimensional H-tree in the tree strip
along the south edge of the strip, below the first pair of M8 straps. A run of
five BUFx12f carries the clock from its pin east to the root of the tree in
the middle of the strip. From the root the tree branches three times to
eight leaf places, which are half an interpolator pitch (127.0 um) apart and
lined up with the channels. Each leaf lies behind the same five BUFx12f and
444.5 um of wire from the root, so the leaves arrive together at every
corner, wherever they lie along the strip. The levels are listed below, with
places measured from the west edge.

.. table:: Tree levels

   ============  =======  ==================================  ==============
   Level         Buffers  Places (um)                         Wire out (um)
   ============  =======  ==================================  ==============
   Run           5        2.1 to 445.3, 110.8 apart           110.8
   Root          1        556.2                               127.0 each way
   Repeater      2        429.1, 683.2                        127.0
   First level   2        302.1, 810.2                        127.0 each way
   Second level  4        175.1, 429.1, 683.2, 937.2          63.5 each way
   Leaf          7        111.6, 238.6 (3), 492.6, 746.7,     to its loads
                          1,000.7
   ============  =======  ==================================  ==============

Five of the eight leaf places are used. The three over the middle of
u_interp0 to u_interp2 hold no leaf, so three second-level nodes drive one
leaf each, while the node at 175.1 um drives the west leaf and the three
beside channel 0. Its heavier load brings those leaves up to 16.8 ps after
the others at SS and 11.8 ps at FF (run cts-9), which the pads described
below absorb. Each leaf drives one group of loads, as listed below.

.. table:: Leaves

   ===============  ==========  ====================================================
   Leaf             Place (um)  Loads
   ===============  ==========  ====================================================
   clk_leaf_west    111.6       local tree of the ingress and reply registers in
                                the south channel
   clk_leaf_region  238.6       u_gen/core_clk and four local trees, each over a
                                quarter of the top logic region's registers by
                                height
   clk_leaf_gates   238.6       the 19 clock gates of the top logic region
   clk_leaf_0 to 3  238.6 to    u_interp<k>/core_clk, the local tree of station k
                    1,000.7     and its clock gate, through a riser in channel k
   ===============  ==========  ====================================================

The run, tree and leaf nets carry the non-default rule clock_tree, with double
width and spacing on M6 and M7. Their horizontal wires are meant for M6 at
the buffers' height (1.35 um), below the first M8 strap at 3.47 um, where
the power grid has no via stacks down to M5. The risers to the interpolator
clock pins at 144.7 um are meant for M7 in the channels. The top's clock
nets may use M4 to M7, and within that range the global router of run
groute-9 put every horizontal segment on M4 and the risers on M5 and M7 in
shares that differ from channel to channel. The horizontal segments
therefore still match each other, but the risers do not, and M4 has 1.7
times the resistance of M6.

Each local tree hangs on its leaf behind a BUFx4 head and is built by the
tree builder, with clusters of at most 20 sinks within 40 um. The clock gates
hang on the leaves themselves, because behind a local tree their registers
came 30 to 90 ps after the ungated ones. A partition's registers arrive at
its clock pin's arrival plus its own insertion delay, which is taken at each
corner as the midpoint of the earliest and latest register clock arrival in
its view of that corner, as listed below for the views of route-9 eco-3
(tuba_gen) and route-11 eco-3 (tuba_interp).

.. table:: Partition insertion delays (ps)

   ===========  =====  =====  =====
   Partition    SS     TT     FF
   ===========  =====  =====  =====
   tuba_gen     114.9  83.9   66.9
   tuba_interp  139.7  103.0  81.1
   ===========  =====  =====  =====

Because every leaf arrives at the same time, the only differences left
between branches are these insertion delays against those of the top's local
trees and gated branches. Each branch (a partition, a local tree or a clock
gate) is brought to the latest branch by BUFx4 pads in front of its clock
pin, head or gate, and by one BUFx2 where a whole pad overshoots. A pad
takes 25.6 ps at SS and 13.3 ps at FF. The number of pads is chosen to make
the worse of the SS and FF misses smallest, so the same pads serve both
corners. In run cts-9 the latest branch was the region's gated registers, and
the pads came to those listed below.

.. table:: Pads by branch (run cts-9)

   ===================================  =============  ============
   Branch                               BUFx4          BUFx2
   ===================================  =============  ============
   u_gen, u_interp0                     1 each         none
   u_interp1, u_interp2                 1 each         1 each
   u_interp3                            2              none
   West port registers                  5              none
   Region registers, four trees         1 each         none
   Region clock gates                   1 or 2 each    1 on 16 of 19
   Station 0                            3              1
   Stations 1 to 3                      4 each         none
   Station clock gates 0 to 3           1, 3, 3, 3     none
   ===================================  =============  ============

The mean clock arrival of each branch is listed below for run cts-9, after
the tree stage's repair, with placement parasitics and one corner loaded in
each session. A partition's figure is its pin's arrival plus its insertion
delay. Every port register must lie within 44.45 ps (5% of the period) of
the mean arrival.

.. table:: Branch arrivals, run cts-9 (ps)

   ========================  ==============  ==============  ==============
   Branch                    SS              TT              FF
   ========================  ==============  ==============  ==============
   West port registers       769.9           611.4           520.1
   Top logic region          769.6           617.1           528.8
   Stations 0 to 3           770.3 to 777.2  612.1 to 616.6  520.2 to 523.2
   u_gen                     776.3           615.8           523.4
   u_interp0 to u_interp3    775.9 to 786.4  617.3 to 623.9  525.8 to 530.0
   Spread of branch means    16.8            12.6            9.9
   Leaf skew                 16.8            13.3            11.8
   ========================  ==============  ==============  ==============

On the buffer chain that the tree replaces (run cts-8) the same branches
spread by 137.5 ps at SS, 162.9 ps at TT and 184.8 ps at FF, because the
chain's wire delay does not scale with the corner as the pads do. With the
tree, hold at global route (run groute-9) is met by 3.2 ps, against -32.4 ps
on the chain (groute-8) and -157.3 ps once the chain was routed (route-8).

The midpoint of a view's earliest and latest arrival falls short of the
mean arrival of a partition's registers, because the earliest is the
SRAMs' clock buffer, which the partition aims ahead of its registers. The
views also give the partition's clock pin 4.5 fF, where the net behind it
holds 11.3 fF on about 2.5 kohm in tuba_interp, so the pad that drives the
pin is slower than the top's timing shows. After routing, the strip's ECO
stage therefore balances the tree again on the route stage's extraction,
with each partition's insertion taken from flat timing of the strip's
netlist and both partitions' own: the delay from the input of the pad at
the partition's clock pin to the mean arrival of its registers. That pad is
a BUFx12f, and its delay to the registers is 235.2 ps at SS (late) and
130.4 ps at FF (early) in tuba_interp and 240.6 and 142.4 ps in tuba_gen
(route-20 with route-11 eco-3 and route-9 eco-3). Every branch keeps at
least one pad, and each takes pads out or in to meet the latest arrival
that every branch can reach, at the worse of its SS and FF misses. Every
pad stands at the input that it feeds, so the wire to a branch stays as
routed, and the stage reads its extraction again with the new pins in
place of the old, times the branches and corrects them before any repair.
The ECO stage's threshold swaps leave the clock network alone. The runs
are recorded in runs/ (route-20 eco-2 to eco-4).

Inside a partition the tree is built on M5 wire estimates from a root buffer
of BUFx12f, with leaf clusters of at most 20 sinks within 40 um. The SRAM
clock pins are taken off before the tree is built, because the tree builder
would give the macros a tree of their own that is clocked well before the
flops around them. Each SRAM then gets a BUFx4 of its own at its clock pin,
fed from the net of the nearest flop's branch at which it arrives closest to
30 ps before the median flop. An SRAM's inputs need 50 ps of hold, and an
early SRAM clock also shortens its read path. Clock gates stay where the tree
builder puts them. Their registers are clocked about 150 ps before the rest,
which costs fewer hold buffers than moving them, because they load from
ungated registers and feed paths of several gates.

6 Bus plan
==========

Three buses, the station reset and the scan lanes run east from the top
logic region, and the status bits and scan outputs run west, over the
interpolators on M6 inside the bus band. The buses are listed below.

.. table:: Buses

   =====================  ====  ======  ===========  =============================
   Bus                    Bits  Way     Latency      Fields
   =====================  ====  ======  ===========  =============================
   tw (tile words)        141   east    3 cycles     valid, slot, bank, addr, data
   dr (drift and window)  33    east    3 cycles     valid, row, col, newest
   icfg (element table)   36    east    not bound    valid, inst, elem, row, col
   rst (station reset)    1     east    1 cycle      middle reset
   scan_en                1     east    shift only   scan enable
   scan_in                6     east    shift only   inputs of chains 4 to 9
   ist (status)           4     west    1 per hop    underrun of each instance
   scan_out               6     west    shift only   outputs of chains 4 to 9
   =====================  ====  ======  ===========  =============================

The broadcast register is cycle 0. Each station is loaded from it at cycle 1,
the interpolator's input register at cycle 2, and the SRAM write and the
lane's drift register at cycle 3. Every instance has the same number of
registers on the path, so the latency is equal in all four by construction,
and 3 cycles remain under the specification's bound of 6. Every copy of
tuba_interp holds a feedthrough that repeats each lane crossing it halfway
along the hop (section 6.3). The feedthrough holds no register, so a lane
crosses a copy within the cycle and the latencies above do not change.

The status bits pass west one station a cycle. Station k shifts its own
underrun bit in below the bits from station k+1, so it holds 4 - k status
registers, and the link from station k to station k-1 carries 4 - k bits.

6.1 Bus band
------------

Over every interpolator the lanes use M6 between 90.18 and 139.86 um from the
south edge, a band of 184 rows (49.7 um, 776 M6 tracks) over the
interpolators' west input pins (95.0 to 135.9 um). In the band M6 holds no
supply strap but the two pairs over each interpolator (section 5.3). Outside
it, M6 is closed to signals over the interpolators above the tree strip. The
rows south of them are closed on M2 to M5 above the tree strip, and the rows
north of them on M2 to M4, so a hop can cross an interpolator only in the
band or, 90 um out of its way, in the tree strip. Such a hop would be some
180 um longer than its span, which the bus plan check fails. A global
routing cell of 0.57 um spans 8.9 M6 tracks, 6.7 at the top's common layer
adjustment of 0.25. M6 takes no adjustment at the top, so global routing
sees every track of the band.

Each bit has one lane, an M6 track in one row of the band. Its repeaters in
every channel and its feedthrough pins in every copy stand in that row and
on that track, so that each half hop runs straight along the track through
the channels and the copies. A detour adds its length to the half hop, and
the bus plan check fails a hop longer than 1.1 times its span plus 10 um.

The band's rows are used as listed below, in the top's coordinates.

.. table:: Band rows

   ==========================  =====  ============================  ==============================
   Rows                        Count  Top y (um)                    Use
   ==========================  =====  ============================  ==============================
   Over the bank row and halo  18     90.18 to 95.04                none (section 5.2)
   At the in-band straps       17     110.43 to 112.59,             none (section 5.3)
                                      127.17 to 129.60
   Lanes                       149    the rest, up to 139.86        227 lanes, 78 rows with two
   ==========================  =====  ============================  ==============================

The 149 lane rows hold 630 M6 tracks. Any two lanes stand at least two M6
tracks (128 nm) apart, and at most two lanes share a row, because a channel
has two repeater columns. Lanes are spread evenly, three tracks apart where
the tracks allow and two tracks apart in 45 places, never in two successive
gaps, so that no row holds three lanes. The pins of the lanes keep the rule
of section 5.2.

The lanes are listed below with their index in the feedthrough, whose bit
order the interface specification gives (section 7). A lane keeps its row,
its track and its index over every copy. The widest crossing, over
u_interp0, holds 227 lanes, 218 eastbound and 9 westbound. The crossing over
u_interp1 uses 222 of them and the crossing over u_interp2 uses 217. No lane
crosses u_interp3.

.. table:: Lanes in the band

   ============  =====  ======  =======  ===========================================
   Bus           Lanes  Way     Index    Crossing
   ============  =====  ======  =======  ===========================================
   tw            141    east    0-140    u_interp0 to u_interp2
   dr            33     east    141-173  u_interp0 to u_interp2
   icfg          36     east    174-209  u_interp0 to u_interp2
   rst           1      east    210      u_interp0 to u_interp2
   scan_en       1      east    211      u_interp0 to u_interp2
   scan_in       6      east    212-217  u_interp0 to u_interp2, 6, 4 and 2 bits
   ist           3      west    0-2      u_interp0 to u_interp2, 3, 2 and 1 bits
   scan_out      6      west    3-8      u_interp0 to u_interp2, 6, 4 and 2 bits
   ============  =====  ======  =======  ===========================================

6.2 Stations and repeaters
--------------------------

Each instance has one station in the channel west of it. The repeaters are
BUFx12f in two columns in the channel's west 2.2 um, each in its lane's row,
and the station's cells fill the east part, each as near the row of its hop as
there is room.

An eastbound lane enters channel k from the feedthrough of u_interp k-1, or
from the top logic region in channel 0. The channel's repeater drives station
k's loads and the half hop on to the feedthrough of u_interp k. In channel 3
the lanes end at station 3, which the last half hop drives without a
repeater. A westbound lane gets a repeater in the channel where it starts (at
station k's status registers or at u_interp k's scan outputs) and in every
channel that it passes. The status bits end at station k-1, and the scan
outputs go on from channel 0 to the west pins. The scan lanes are repeated in
these channels by BUFx12f like the bus lanes, because a half hop is too long
for the small buffers of the flow's electrical repair.

The scan_en lane is the exception. In channel k (k = 1 to 3) it reaches about
215 loads, the SE pins of station k's flops (1.02 fF each), its clock gate
and u_interp k's scan_en, about 275 fF in all, which would slow a repeater's
edge to 350 to 380 ps at SS. Its repeater in channels 1 and 2 therefore
drives only the half hop and one more BUFx12f, which feeds a small tree for
those loads. In channel 3 the half hop from u_interp2's ft_east_out[211]
drives that BUFx12f directly. In channel 0, station 0 and u_interp0 take
scan_en from the strip's pin (section 6.4), so the lane's repeater there
drives the half hop alone.

The channels hold the cells listed below. The repeater counts are planned and
include the scan_en tree's first buffer in channels 1 to 3.

.. table:: Channel contents

   =========  ============  =========  ===================================================
   Channel    Station       Repeaters  Repeated lanes
              cells
   =========  ============  =========  ===================================================
   0          442           224        east tw, dr, icfg, rst, scan_en, scan_in (6),
                                       west scan_out (6)
   1          435           226        east tw, dr, icfg, rst, scan_en, scan_in (4),
                                       west ist (3), scan_out (6), scan_en tree
   2          432           221        east tw, dr, icfg, rst, scan_en, scan_in (2),
                                       west ist (2), scan_out (4), scan_en tree
   3          429           4          west ist (1), scan_out (2), scan_en tree
   =========  ============  =========  ===================================================

6.3 Half hops
-------------

Each hop is cut in two by the feedthrough of the copy that it crosses. A half
hop runs from a channel to the pin columns in the middle of the next copy, or
from there to the next channel, so its pins span about half an interpolator
pitch (127 um). In the copy the lane enters on its pin of ft_east_in or
ft_west_in, passes one BUFx12f_ASAP7_75t_L and leaves on the matching pin of
ft_east_out or ft_west_out a few um away. This through path holds no
register. The longest broadcast path runs from the broadcast register to
station 3 through six half hops, the repeaters of channels 0 to 2 and three
through paths, about 760 um in one cycle.

Before the feedthrough each hop ran the whole 254 um from one channel's
BUFx12f to the next channel. The hops stayed in the band when routed, but
their far ends missed the kit's slew limit of 320 ps. The whole sign-off run
on route-20 eco-3 read, in its electrical check, up to 0.533 ns at the far
ends of the hops over the interpolators, on 283 pins at SS, 214 at TT and 168
at FF. The kit's estimate for M6 (11.9 ohm and 0.176 fF per um) gives a
straight 254 um hop only about 190 ps. Sign-off's parasitics of the same run
show the cause. They are listed below for the worst hop and one other, with
the far-end slews of sign-off's timing at SS.

.. table:: Routed hops on route-20 eco-3

   ===========  =========  =======  ======  ========  ============
   Hop          Span (um)  R (ohm)  C (fF)  Coupling  Far-end slew
                                            (fF)      at SS (ps)
   ===========  =========  =======  ======  ========  ============
   bus_hop_447  256        3,826    70.6    58.8      533
   bus_hop_300  255        3,215    50.2    40.4      361
   ===========  =========  =======  ======  ========  ============

Coupling to the neighbouring lanes is most of a hop's capacitance. bus_hop_447
was routed 288 um long, the longest detour, and carries 0.245 fF and
13.3 ohm per um of route. The
extraction also puts the coupling of each wire segment on one of the
segment's two end nodes, the far one on these hops, so sign-off sees a long
M6 segment's whole coupling behind its whole resistance. That is why it reads
533 ps where a distributed wire of the same R and C would give about 355 ps.
The half hops will be judged by the same extraction, and they are estimated
in the same way.

A half hop at bus_hop_447's figures per um has 1.9 kohm and 35 fF, 29 fF of
it coupling, and with the pin and the station's tap at its ends it loads its
driver with about 38 fF. Driven by a BUFx12f, with its coupling at the far
end, it reaches about 156 ps at its far end at SS, 147 ps at TT and 144 ps at
FF, against the limit of 320 ps. At SS a channel repeater with its half hop
takes about 91 ps, and a copy's buffer takes about 45 ps with about 45 ps of
wire beyond it. These figures come from a chain of six such half hops timed
on the kit's tables, in which the same model of bus_hop_447 reads 540 ps at
its far end and 169 ps of wire delay, against sign-off's 533 ps and 167 ps.
They are estimates, and no run has measured a half hop. Section 7.1 carries
the budget of the whole path.

A wider wire does not fit. M6 takes only the widths 32, 160, 288, 416 and
544 nm, and a 160 nm wire with its 72 nm wide-metal spacing takes four
tracks, 908 for the 227 lanes against the band's 776. Double spacing on the
hops' wires kept the global router from converging when given to every hop
(groute-19). Given to one hop of each shared row, it left 144 far ends over
the limit before the ECO stage, against 272 on route-20 (route-21). A
repeater halfway along every hop is therefore placed inside the copies, as an
unregistered feedthrough, which keeps the latency. The feedthrough is planned
and not yet built.

Every copy holds the same feedthrough, sized by the widest crossing, 218
eastbound and 9 westbound lanes. Each feedthrough input that the top does not
drive is tied low at the top: every input of u_interp3, and the lanes that
the narrower crossings over u_interp1 and u_interp2 leave unused (5 and 10
inputs). The interface specification lists them (section 7). Unused outputs
are left open.

The plan's fallback, should flat timing of the broadcast paths on the routed
strip miss at SS with the feedthrough, is a registered station in every copy
of tuba_interp. It adds one register to every lane's path to every instance,
so the broadcast latency becomes 4 cycles, equal in all four instances and
within the specification's bound of 6.

6.4 Clock trunk and scan
------------------------

The clock does not use the band. Its run and H-tree stand in the tree strip
along the south edge (section 5.4), and one riser in each channel carries a
leaf to the interpolator's clock pin, so no partition holds a clock
feedthrough. The four rows at the top of the band, first kept for a trunk,
now carry lanes (section 6.1).

Scan crosses the interpolators on lanes of its own. scan_en and the inputs and
outputs of chains 4 to 9 pass the copies west of their partition through the
feedthrough, repeated by a BUFx12f in the channels of section 6.2. They have
no register and no station. Chains 0 to 3 (u_gen and u_interp0) and 10 and 11
cross no interpolator. Their nets run between the west pins and their
partitions or region, buffered by the flow's electrical repair, and u_interp0
and station 0 take scan_en from the strip's pin in the same way.

Station k (k = 1 to 3) stands in channel k, beyond u_interp k-1, so its flops
are stitched at the top, by location, at the head of u_interp k's two chains
rather than into the top's. scan_in[2k+2] and scan_in[2k+3] arrive in channel
k on their lanes, pass station k's flops and enter u_interp k's scan inputs.
scan_out[2k+2] and scan_out[2k+3] leave u_interp k's west pins and return west
on their lanes. Chains 10 and 11 hold only the top logic region and station 0,
so no chain of the top crosses an interpolator. In channel k the lane's
scan_en reaches the scan enable of station k's flops and clock gate and
u_interp k's scan_en through one BUFx12f and a small tree of its own
(section 6.2).

The scan inputs are held low in the functional mode, where scan_en is 0 by
case analysis, and the scan lanes are timed in the shift mode at 10 ns.

7 Budgets
=========

The figures in sections 7.1 to 7.3 are planned, derived by hand or
estimated. Section 7.4 sets them against the runs.

7.1 Timing
----------

The timing budgets are listed below. The SRAM figures rest on the kit's
typical-only macro models and are estimates.

.. table:: Timing budgets

   ==============================  ====================================  ============================
   Item                            Budget                                Derived
   ==============================  ====================================  ============================
   SRAM read to read register      under 500 ps                          240 ps at the macro
   Registered partition ports      35% inside, 65% to the top            311 ps and 578 ps
   Through path in a copy          10% of the period                     89 ps, 386 ps in, 387 ps out
   Strip west ports                445 ps outside                        417 ps inside
   Strip north ports               355 ps outside                        507 ps inside
   Broadcast path to station 3     one period                            94 ps per half hop, 24 ps left
   ==============================  ====================================  ============================

The SRAM read path is the clock-to-output of 218 ps given by the typical model,
with a 10% derate (240 ps), followed by the point select and the read
register's setup. The whole path is estimated at about 300 ps against its
budget of 500 ps, and the rest of the period covers the error of the
typical-only model. This path and the SRAM-to-lane paths must close at 889 ps
under the SLVT cap.

At a registered partition port, 35% of the period (311 ps) is given to the
partition and 65% (578 ps) to the top. Each partition registers these ports
next to the pins, so the partition's share is mostly slack, and the top's
share carries the wires to the stations and the top logic region. The through
ports of tuba_interp are not registered and are budgeted with the broadcast
path below.

The strip ports leave 889 - 445 - 27 = 417 ps inside on the west edge and
889 - 355 - 27 = 507 ps on the north edge.

A broadcast lane runs from the broadcast register to station 3 in one cycle
and crosses three copies on the way (section 6.3). No partition sees more
than its own through path, so the budget is set for the whole path and held
by flat timing on the strip. Its items are listed below at SS, each once.
The clock and register items are read from the worst path to station 3 on
route-20 eco-3 (u_broadcast.tw_data[19], met by 20.8 ps with whole hops, in
sign-off's database and SS parasitics). The bus items are the half-hop
estimates of section 6.3, taken at the worst routed hop's figures for every
half hop. Only the two variation lines carry the 5% on-chip variation.

.. table:: Broadcast path to station 3 at SS

   ===============================================  =====  =========  ==========
   Item                                             Count  Each (ps)  Total (ps)
   ===============================================  =====  =========  ==========
   Clock uncertainty                                1      27         27
   Clock skew, station 3 clocked early              1      35         35
   Clock variation, 5% of the unshared clock paths  1      40         40
   Register, its inverter, wire to channel 0        1      150        150
   Channel repeater with its half hop               3      91         273
   Through path in a copy                           3      45         135
   Wire of a half hop that a copy drives            3      45         135
   Setup of station 3's register                    1      35         35
   Data variation, 5% of the data path              1      35         35
   Total                                                              865
   Left of the period                                                 24
   ===============================================  =====  =========  ==========

The register line covers 134 to 147 ps read on the tw paths to station 3 on
route-20 eco-3. One register with more load, u_broadcast.dr_col[1], took
220 ps there, and its lane relies on hops faster than the worst. Taking every
half hop at the worst hop's figures is pessimistic, because on the same path
the three whole hops took 555 ps where those figures give about 700 ps. With
the other items fixed, a half hop with its driver may take
(889 - 27 - 35 - 40 - 1.05 x 150 - 35) / 1.05 / 6 = 94 ps at SS, against the
estimate of 90 to 91 ps. Flat timing on the routed strip decides, and if it
misses, the fallback of section 6.3 applies.

Inside the partition the through ports get the rest of the period around
89 ps (10%), split in two: an input delay of 0.386 ns and an output delay of
0.387 ns, whose sum is 0.889 - 0.027 - 0.089 = 0.773 ns. Their outputs are
loaded with 38 fF, a half hop with the pin and the tap at its far end. Their
inputs get at least the half hop's far-end slew, 0.16 ns at SS, 0.15 ns at TT
and 0.145 ns at FF, because a BUFx12f as driver would give them about 12 ps
and hide 18 to 28 ps of the buffer's delay. Sign-off takes no input without a
driving cell, so there the slew comes from the weakest inverter with input
edges set for each corner, whose own delay adds to the through path
(interpolator chapter, section 8.2). The partition's own check, with the half hop lumped at the
output pin, is then expected to read about 63 ps at SS. Flat timing counts
the same buffer at about 45 ps and the wire beyond it separately, as in the
table above. The partition cannot tell where along the path its copy stands,
so its 89 ps is a bound of its own, and the whole path is held to the table
above by flat timing on the strip.

The through and half-hop figures are estimates. No run has built the
feedthrough yet, so section 7.4 has no measured figure for them.

7.2 Power and IR drop
---------------------

Static IR drop is at most 3% per rail, divided between the levels because
their drops add. The top takes 2%, from its M9 pins down to the partitions'
supply pins, and each partition takes 1% from its own supply pins. The
analysis assumes 3 mW for each fakeram_256x128 and 1 mW for each
fakeram7_256x32, which gives the macro power below.

.. table:: Macro power for IR analysis

   ======================  ================================  ========
   Level                   Macros                            Power
   ======================  ================================  ========
   tuba_gen                5 x 256x128, 1 x 256x32            16 mW
   tuba_interp (each)      12 x 256x128                       36 mW
   Strip                   53 x 256x128, 1 x 256x32           160 mW
   ======================  ================================  ========

7.3 Threshold voltage mix
-------------------------

SLVT cells are at most 25% of the cells at each level.

7.4 Budgets against the runs
----------------------------

The budgets are set against the latest runs below. The partitions' figures
come from signoff on their final databases (route-9 eco-3 and route-11
eco-3), the top's from signoff and the project's scripts on route-17 eco-2
and eco-1, which are not signed off (see the README's open items).

.. table:: Budgets and measured figures

   ===============================  =====================  ===================================  =====================
   Budget                           Specification          Measured                             Run
   ===============================  =====================  ===================================  =====================
   Partition port, partition part   35% (311 ps)           met: each partition signs off with   signoff on route-9
                                                           578 ps outside every registered      eco-3 and route-11
                                                           port (setup +5.8 ps, +8.4 ps)        eco-3
   Partition port, top part         65% (578 ps)           met on every group but tuba_gen's    flat_timing.tcl on
                                                           gsmp_valid, 604.4 ps                 route-17 eco-2
   Strip west ports                 445 ps outside         -6.6 ps inside on scn_data[36]       signoff on route-17
                                                           (one endpoint)                       eco-2
   Strip north ports                355 ps outside         met (no coefficient output among     signoff on route-17
                                                           the failing endpoints)               eco-2
   IR drop, partition               1% per rail            tuba_gen 0.62% VDD, 0.53% VSS;       signoff on route-9
                                                           tuba_interp 0.49% VDD, 0.50% VSS     eco-3 and route-11
                                                           (estimates: macro power of 7.2)      eco-3
   IR drop, top                     2% per rail            1.84% (estimate: macro power of      signoff on route-17
                                                           7.2)                                 eco-2
   SLVT share                       at most 25%            tuba_gen 16.0%, tuba_interp 2.6%,    vt_share.tcl on the
                                                           top 9.0%                             final databases
   Clock insertion at partition     as in the views        tuba_gen 114.9, 83.9 and 66.9 ps;    views of the final
   pins (SS, TT, FF)                                       tuba_interp 139.7, 103.0 and 81.1    databases
                                                           ps
   Skew at partition ports          within 44.45 ps of     met inside each partition (clocks    signoff on route-9
                                    the mean               check at every corner); top port     eco-3, route-11 eco-3
                                                           skew 30.3 ps                         and route-17 eco-2
   ===============================  =====================  ===================================  =====================

8 Segment window
================

The top keeps the segment window. A segment of 48 rows takes 8,192 cycles to
produce, so the window advances by at most one row per 170.7 cycles. The
specification bounds the row velocity below one row per 171 cycles. In the
units of the interface (2^-24 row per cycle), the greatest legal row velocity
is 98,112.

Segment n is stored in slot n mod 3. Because no element row offset is below
0, the generator may start segment n+1 once Y reaches row 48(n-1), when the
slot of segment n-2 is no longer read. Until segment n+1 is committed, the
committed rows are the 96 rows of segments n-1 and n. The leading element
reads its row r+1, and its position has a fraction, so its position must stay
within 94 rows of row 48(n-1). The planned depth from the generator to the
SRAMs is 150 cycles, so a segment must be committed at most 8,192 + 150
cycles after its grant reaches an idle generator. At the greatest drift, Y
moves (8,192 + 150) / 171 = 48.8 rows in that time. The spread of the element
row offsets may therefore be at most

   94 - (8,192 + 150) / 171 = 45.2 rows,

and element row offsets are legal from 0 to 45 rows. A write outside that
range is refused. The grant on gen_go depends on Y alone, and the underrun
check is made in each lane, so no copy of the element table is needed in the
top.

9 Performance
=============

The testbench prints the figures below in its workload run. Their bounds are
the specification's.

.. table:: Performance figures

   ======================================  ========  ===================================
   Figure line                             Maximum   Meaning
   ======================================  ========  ===================================
   FIGURE segment_cycles                   8,192     production period of one segment
   FIGURE coefficient_idle_cycles          0         steady-state cycles with any
                                                     coefficient stream invalid
   FIGURE broadcast_latency_cycles         6         broadcast register to SRAM write
                                                     or lane, worst instance
   FIGURE broadcast_skew_cycles            0         latest minus earliest instance
   ======================================  ========  ===================================

segment_cycles is the generator's own production period while the window does
not hold it. At every legal drift the generator finishes a segment before the
window frees the next slot, so the interval between commits measures the drift
and not the generator. The figure is therefore read from the SEGMENT_PERIOD
register while the first three segments after a start run back to back, after
the third has started and before the fourth is granted.

coefficient_idle_cycles counts the cycles in which any coefK_valid is low,
from the first cycle in which all four streams are valid to the end of the
run, with no stop or reset in between.

broadcast_latency_cycles and broadcast_skew_cycles are measured in every
instance. Each tile word is timed from the broadcast register to its write at
the SRAM pins. A DRIFT_COL step is timed from the broadcast register to each
lane's drift register, which is found from the first SRAM reads at the new
column (3 edges after the drift register) and from the first coefficient of
the new column (8 edges after it, section 6.4 of the interface
specification). The latency is the worst instance's, and the skew is the
latest instance minus the earliest.
