# tuba-sfg

tuba-sfg is the scintillation fading generator strip of a GNSS array channel
emulator, in ASAP7 at 1.125 GHz. A generator partition (tuba_gen) synthesizes
a frozen random pattern of phase and log-amplitude in 64 x 64-point tiles, the
top logic turns it into 16-bit I/Q gain and broadcasts it, and four copies of
an interpolator partition (tuba_interp) each emit one bilinearly interpolated
coefficient per cycle to the convolver array above them. The strip holds 54
SRAMs and about 128,000 cells after synthesis.

![Placed strip](doc/layout.png)

The picture (scripts/strip_picture.py) shows every level from its final
database: the top routed through its ECO stage (route-27 eco), the generator
(route-10 eco) and the interpolator (route-15 eco). From west to east: the
generator, the top logic region and its stations (orange), and four
interpolators, each with its twelve banks along the south edge, its logic
above the bank row and its feedthrough repeaters in a column near the middle.

## Targets and results

**Signed off:** tuba_gen, SIGNOFF PASS on route-10 eco, a whole run with
this commit's flow, which rebuilt it from synthesis (runs/signoff.csv).
**Not signed off:** tuba_interp and the strip (tuba_sfg).

- **tuba_interp** holds a feedthrough repeater for every lane of the bus
  band, and at this commit keeps its own M5 out of the lanes' rows, so that
  its abstract leaves those rows open and the top's global router sees every
  M6 track over it (runs/, band capacity record). Its whole run on route-15
  eco ends SIGNOFF OPEN: 24 checks pass; hold at FF (-5.6 ps), the clock's
  port skew at SS (46.6 ps of 44.45), one clock pin at TT (71.3 ps of 60) and
  two pins' slew at SS (326.3 ps of 320) are listed. route-11 eco-3, before
  the feedthrough, passed all four.
- **The strip** on those views routed with no router marker and no half-hop
  far end over the slew limit (route-27; route-20 had 272 by the same script,
  the reason for the feedthrough). Its ECO stage stopped at the clock
  balance, because the tree had left the interpolators' pins without a pad.
  This commit's flow puts a pad there (route-28, run from the tree stage,
  had not reached the ECO stage at this commit). The strip's figures below
  come from route-27 eco, the ECO stage run outside the flow with the balance
  left out: setup -69.1 ps at SS, hold -22.5 ps at FF, 59 slew pins at SS
  (none a half-hop far end), and flat timing fails, mostly on the clock that
  the balance would have set.

The table gives the specification's targets against the latest measured
figures, and each figure names the run that made it. Every open item is
listed in signoff/pending with its figure, as below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock core_clk, setup at SS | 889 ps, 5% OCV, 27 ps uncertainty | tuba_gen +5.8 ps; tuba_interp +9.3 ps (estimates: typical-only SRAM views); tuba_sfg -69.1 ps (u_gain.u_rotator, 8 endpoints) | signoff on route-10 eco, route-15 eco and route-27 eco |
| Hold at SS, TT and FF | met with 8 ps uncertainty | tuba_gen +9.4 ps; tuba_interp -5.6 ps at FF (36 endpoints); tuba_sfg -19.5, -20.2 and -22.5 ps at SS, TT and FF (rpl_ready to u_reply), -24.3 ps in shift mode | signoff on route-10 eco, route-15 eco and route-27 eco |
| Segment production period | at most 8,192 cycles | 8,192 | bench +test=workload |
| Coefficient idle cycles | 0 | 0 | bench +test=workload |
| Broadcast latency, skew (tile writes at the SRAM pins, drift at each lane) | at most 6 cycles, 0 | 3, 0 in all four instances | bench: tile writes in every run, drift step in +test=workload; the feedthrough simulation on the final netlists of route-15 eco and route-27 eco |
| Utilization at floorplan | 52% interpolator, 54% generator | 54.0%, 53.2% | route-15, route-10 |
| SLVT share | at most 25% of cells | 2.9% interpolator, 16.0% generator, 10.6% top | vt_share.tcl on route-15 eco, route-10 eco and route-27 eco |
| Static IR drop | 1% per partition, 2% top | tuba_gen 0.62% VDD, 0.53% VSS; tuba_interp 0.78% VDD, 0.81% VSS, fed at the top's M6 crossings with two pairs in the band; top 1.54% VDD, 1.50% VSS (estimates: SRAM power as stated) | signoff on route-10 eco, route-15 eco and route-27 eco |
| DRC, LVS | clean | tuba_gen and tuba_interp clean, no router marker; top: drc clean on the 429 of 2,142 windows that the command draws, lvs clean, no router marker | signoff on route-10 eco, route-15 eco and route-27 eco |
| Electrical (slew at SS, TT and FF) | the kit's 320 ps | tuba_gen met; tuba_interp two pins at 326.3 and 323.5 ps at SS; top 59 pins at SS, 54 at TT, 91 at FF, none a half-hop far end (route-20 eco-3: 283 at SS, the far ends up to 533 ps) | signoff on route-10 eco, route-15 eco and route-27 eco |
| Bus plan | every bus wire over an interpolator on M6 in the band, on its lane's track, hops at most 1.1 times their span plus 10 um | every wire over the interpolators on M6 and every hop within its limit (longest 130 um for 128 um); 768 of 1,574 half hops and ties change M6 track over a copy by a short M5 jog near its pins | bus_plan on route-27 eco |
| Cells after synthesis | at most 36,000 / 50,000 / 20,000 | 17,601 / 44,349 / 16,890 | signoff on route-15 eco, route-10 eco and route-27 eco |
| Strip outline | about 1,185 x 162 um | 1,253 x 162 um | route-27 |
| Mutants | 26 of 30, 14 of 20 in control | tuba_gen 30 of 30 and 17 of 20, tuba_interp 29 of 30 and 20 of 20 (survivors, which change no specified output, listed in signoff/pending) | signoff on route-10 eco, route-15 eco |
| Coverage | 90% of lines and branches | tuba_gen 98.4% and 97.3%; tuba_interp 99.1% and 97.3% (lines, branches) | signoff on route-10 eco, route-15 eco |
| Scan chains | every chain shifts | 2 chains in each partition, 12 at the strip, all shift | scan_shift.sh on the final netlists of route-10 eco, route-15 eco and route-27 eco |
| Four-state reset | no control output unknown | pass | four_state_reset.sh |
| Flat timing | setup and hold met at SS and FF; port registers within 44.45 ps of the mean | fails: setup -69.1 ps and hold -45.9 ps at SS, hold -38.9 ps at TT, +0.1 ps at FF; port registers up to 101.5, 75.5 and 59.2 ps from the mean; broadcast to station 3 -59.2 ps at SS, its clock 120 ps early at station 3 | flat_timing.tcl on route-27 eco (no clock balance in its ECO stage) |
| Whole sign-off run | SIGNOFF PASS at every level | tuba_gen **SIGNOFF PASS** (27 checks); tuba_interp SIGNOFF OPEN (24 pass; slack, clocks, electrical open); tuba_sfg SIGNOFF FAIL, 23 checks pass: slack and record fail, electrical and levels are open, and equiv and rtl failed on the stations' scan enables until the comparison held them, after which a run of those two checks alone passed | signoff on route-10 eco, route-15 eco and route-27 eco |

Run names refer to runs/README.rst.

## Open items

Each item of signoff/pending is listed below with its figure.

| Item | Figure |
|---|---|
| tuba_sfg:slack:setup/func/SS | route-27 eco: -69.1 ps at SS on u_gain.u_rotator (24 cells in 16 um of channel 0, already SLVT; -115.1 ps at placement, met in a 2-thread trial) |
| tuba_sfg:slack:hold/*/SS, TT, FF | route-27 eco: -19.5, -20.2 and -22.5 ps (rpl_ready to u_reply.rpl_data[16]), -24.3 ps in shift mode (scan_in[10]); its ECO stage added no hold buffer |
| tuba_sfg:electrical:slew/* | route-27 eco: 59 pins at SS, 54 at TT, 91 at FF; none a half-hop far end (route-20 eco-3: 283, the far ends up to 533 ps); 51 are station scan enables at 320 to 332 ps, worst output4625/A at 514.2 ps |
| tuba_sfg:electrical:port_buffers | tool: the check cannot see the buffer inside tuba_interp at each coefficient port (152 ports); `make partition-ports` stands in and passes on route-27 eco |
| strip_clock_balance | the flow's ECO stage stops on route-27 (no pad at the interpolators' clock pins); fixed in the clock file, route-28 not yet through its ECO stage |
| flat_timing | route-27 eco (no clock balance): setup -69.1 ps, hold -45.9 ps at SS; port registers up to 101.5 ps from the mean; broadcast to station 3 -59.2 ps at SS with station 3 clocked 120 ps early |
| bus_plan | route-27 eco: all wires over the interpolators on M6, hops within limits, but 768 of 1,574 half hops change M6 track over a copy by an M5 jog |
| strip_scan_lanes | netlist joins fixed; station scan enables at up to 332 ps at SS; scan lanes' half hops not measured in shift mode |
| feedthrough_routing | tuba_interp route-15 and the strip's route-27 route with no marker, but neither level with the feedthrough is signed off |
| tuba_interp:slack:hold/*/FF | route-15 eco: -5.6 ps at FF, 36 endpoints (flow: +9.0 ps) |
| tuba_interp:clocks:port_skew/func/SS/core_clk | route-15 eco: 46.6 ps of 44.45 at SS (route-11 eco-3: 26.0 ps), not diagnosed |
| tuba_interp:clocks:slew/*/TT | route-15 eco: one clock pin at 71.3 ps of 60 at TT, on a leaf that joins a west-edge register 86 um from its buffer |
| tuba_interp:electrical:slew/*/SS | route-15 eco: two pins at 326.3 and 323.5 ps at SS |
| gen_reset_increment | the generator's 32-bit key increment is reached from rst_n; with rst_n at the 200 ps budget it meets setup by 33.1 ps at SS on route-9 eco-3, only through placement repair |
| flow_stamps | stages after the floorplan do not count the SDC among their inputs |
| gen_mutant_survivors, interp_mutant_survivors | 3 control survivors in tuba_gen and 1 in tuba_interp, each shown to change no specified output |

## RTL freeze

The RTL is frozen at commit f5956a8 (Pass the underrun bits west one station
a cycle). From there an RTL change needs a reason from a report, a review or
a failing test, and CI runs coverage. The outline of each level at freeze is
given below and in the specification's floorplan section.

The RTL has changed once since freeze, for a report. The whole sign-off run
on route-20 eco-3 read up to 0.533 ns of slew at the far ends of the bus
hops over the interpolators, on 283 pins at SS against the kit's 320 ps,
with a BUFx12f already driving each 254 um hop. So every copy of
tuba_interp now holds an unregistered feedthrough repeater for each lane
that crosses it (ports ft_east_in, ft_east_out, ft_west_in and ft_west_out),
and the strip passes its buses, station reset, status and scan links through
them (specification, sections 6.1 to 6.4). The broadcast latency stays
3 cycles in every instance. The outline does not change.

| Level | Die | Area |
|---|---|---|
| tuba_interp | 244 x 150 um | 36,600 um2 |
| tuba_gen | 189 x 140 um | 26,460 um2 |
| tuba_sfg | 1,253 x 162 um | 202,986 um2 |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: unit tests, signoff's lock, design, bench, mutant and coverage checks, the interpolator through global placement with its floorplan, scan and constraint checks, and signoff's early run at every level |
| `make unit` | the unit tests of each partition and of the top logic against the bit-accurate models |
| `make vectors` | rewrites the bench's vectors in tests/cases from the models |
| `make place-LEVEL`, `cts-`, `groute-`, `route-`, `eco-`, `final-`, `gds-LEVEL` | one level through that stage of the flow; the eco stage swaps thresholds and repairs slew and hold on the routed database, laying again only the nets that it touches; on the strip it first balances the clock tree again on the routed parasitics, with each partition's insertion from flat timing |
| `make views` | both partitions to GDS, with their LEF and a Liberty view for each corner |
| `make handoff` (also `make`) | every level to GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/handoff, read back, with the partitions' Liberty views held to their netlists and SPEF (`make check-views`, and `make check-views-bad` on a planted view) |
| `make signoff` | every level to GDS and the `signoff` command on each, then the project's own scripts, as parallel jobs on at most 15 cores: the partitions side by side, their sign-off beside the strip's flow, the scripts beside the strip's sign-off; an estimated 5.6 hours (run record "Flow time") |
| `make four-state`, `scan-shift`, `vt-share`, `flat-timing`, `bus-plan`, `partition-ports` | the project's own checks: reset without unknowns, scan shift through every chain, SLVT share, flat timing across both levels at SS, TT and FF with the feedthrough lanes and the broadcast path (and `make flat-timing-bad`, on a planted slow lane), the bus plan against the routed top, and a buffer behind each top port that a partition drives |
| `make bumps` | rewrites the bump feed points for static IR drop from the top's floorplan |
| `make feeds` | rewrites the interpolator's supply feed points for static IR drop, at the top's M6 crossings, from the top's floorplan |

The build folder is build/. A stage is rebuilt when the checksums of its
inputs change. The flow is a small Tcl library in flow/lib, with setup,
floorplan and clock files per level in flow/LEVEL, driven by flow/flow.mk.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts at
$FLOW_HOME. .ci/run installs what a package manager can provide.

Where the command cannot serve the design, its item stays open in
signoff/pending with a reason that starts with 'tool:', and a small check of
the project's own stands in. One item is open so: sign-off's port_buffers
item reads each partition as a Liberty cell, so it counts the 152
coefficient ports, which tuba_interp drives through a BUFx2 at each of its
own ports, as meeting logic; signoff 1.6d, run again on route-17 eco-2, in
the whole runs on route-20 eco-1 and eco-3 and in the whole run on route-27
eco, gives the same 152 ports. `make partition-ports`
(scripts/partition_port_buffers.py) checks instead that each such top port's
net holds only the partition's pin and that a buffer alone drives that pin
inside the partition.

## Documents

doc/ holds the specification with its generator, top logic and interpolator
chapters, the interface specification, the design review and the
integration notes. runs/ holds the table of runs and their records.
