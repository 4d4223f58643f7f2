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
database: the top routed (route-17 eco-1), the generator (route-9 eco-3) and
the interpolator (route-11 eco-3). From west to east: the generator, the top
logic region and its stations (orange), and four interpolators, each with
its twelve banks along the south edge, its read registers and channel
buffers above the bank row, and its station in the channel to its west.

## Targets and results

Both partitions are signed off: tuba_gen with SIGNOFF PASS on route-9 eco-3
and tuba_interp with SIGNOFF PASS on route-11 eco-3, each through the flow's
ECO stage, and both were signed off again at the commit that recorded
route-17 eco-2 (f90171b). The strip (tuba_sfg) is **not signed off**.

The flow at this commit builds route-20: the reply registers fenced beside
the west pins, the clock tree's wire rule at the default width with double
spacing, BUFx12f port buffers, and an ECO stage that now runs through on
the strip (it had stopped in its router four times; runs/, route-20
record). The whole sign-off run on route-20 eco-1 (recorded in
runs/signoff.csv) passes 25 checks, drc (on the 429 of 2,142 windows that
the command draws), lvs, rtl, equiv, gatesim, bench, mutants and coverage
among them, and leaves three open: routing (1 marker, the route stage's
own), slack (setup -13.1 ps and hold -6.7 ps at the west inputs) and
electrical (the hops' slew, and the port_buffers item that the command
cannot judge). The table gives the specification's targets against the
latest measured figures, and each figure names the run that made it.
Every open item is listed in signoff/pending with its figure, as below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock core_clk, setup at SS | 889 ps, 5% OCV, 27 ps uncertainty | tuba_gen +5.8 ps; tuba_interp +8.4 ps (extracted; estimates: typical-only SRAM views); tuba_sfg -13.1 ps at one west input (scn_data[19]) | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-1 |
| Hold at SS and FF | met with 8 ps uncertainty | tuba_gen +9.4 ps; tuba_interp +3.1 ps; tuba_sfg -6.7 ps at FF in both modes at the west inputs (scn_data[63], 11 endpoints) | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-1 |
| Segment production period | at most 8,192 cycles | 8,192 | bench +test=workload |
| Coefficient idle cycles | 0 | 0 | bench +test=workload |
| Broadcast latency, skew (tile writes at the SRAM pins, drift at each lane) | at most 6 cycles, 0 | 3, 0 in all four instances | bench: tile writes in every run, drift step in +test=workload |
| Utilization at floorplan | 52% interpolator, 54% generator | 53.8%, 53.2% | route-11, route-9 |
| SLVT share | at most 25% of cells | 2.6% interpolator, 16.0% generator, 9.0% top | vt_share.tcl on route-11 eco-3, route-9 eco-3 and route-17 eco-1 |
| Static IR drop | 1% per partition, 2% top | tuba_gen 0.62% VDD, 0.53% VSS; tuba_interp 0.49% VDD, 0.50% VSS; top 1.81% VDD, 1.79% VSS (estimates: SRAM power as stated) | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-1 |
| DRC, LVS | clean | tuba_gen and tuba_interp clean, no router marker; top: drc clean on the 429 of 2,142 windows that the command draws, lvs clean, and 1 router marker (M3 spacing from _13162_ to VDD, the route stage's own) | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-1 |
| Bus plan | every bus wire over an interpolator on M6 in the band, hops at most 1.1 times their span plus 10 um | every bus wire over the interpolators on M6 in the band; two hops over the detour limit (bus_hop_555, 311 um, and bus_hop_484, 291 um, for 255 um) | bus_plan on route-17 eco-2 |
| Cells after synthesis | at most 36,000 / 50,000 / 20,000 | 17,251 / 44,349 / 16,890 | signoff on route-11, route-9 and route-17 eco-1 |
| Strip outline | about 1,185 x 162 um | 1,253 x 162 um | route-17 eco-1 |
| Mutants | 26 of 30, 14 of 20 in control | tuba_gen 30 of 30 and 17 of 20, tuba_interp 29 of 30 and 20 of 20 (survivors, which change no specified output, listed in signoff/pending) | signoff on route-9 eco-3, route-11 eco-3 |
| Coverage | 90% of lines and branches | tuba_gen 98.4% and 97.3%; tuba_interp 99.1% and 97.3% (lines, branches) | signoff on route-9 eco-3, route-11 eco-3 |
| Scan chains | every chain shifts | 2 chains in each partition, 12 at the strip, all shift | scan_shift.sh on the final netlists of route-9 eco-3, route-11 eco-3 and route-17 eco-1 |
| Four-state reset | no control output unknown | pass | four_state_reset.sh |
| Whole sign-off run | SIGNOFF PASS at every level | tuba_gen **SIGNOFF PASS**, 29 checks; tuba_interp **SIGNOFF PASS**, 29 checks; tuba_sfg not signed off (25 checks pass; open: routing, slack, electrical); figures in runs/signoff.csv | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-1 |

Run names refer to runs/README.rst.

## Open items

Each item of signoff/pending is listed below with its figure.

| Item | Figure |
|---|---|
| tuba_sfg:routing | 1 marker on route-20 eco-1, M3 spacing from _13162_ to VDD, left by the route stage |
| tuba_sfg_route20_signoff | the whole sign-off run on route-20 eco-1 passes 25 checks; the scan-shift and four-state scripts and the hand-off views were not run on it |
| tuba_sfg:slack, tuba_sfg_setup | setup -13.1 ps at SS from scn_data[19] and hold -6.7 ps at FF on route-20 eco-1 (route-17 eco-2: -6.6 and -1.3 ps); three attempts at the west edge in runs/ (groute-14, route-17, groute-18) and route-20 |
| tuba_sfg:electrical:slew/* | up to 0.533 ns at the far ends of the bus hops, 286 pins at SS (route-20 eco-1; route-17: 0.58 ns, 290 pins); double spacing on the hops' M6 wires was tried twice: on every hop the global router did not converge (groute-19), and on one hop of each shared band row 144 far ends stayed over the limit, against 272 (route-21, scripts/hop_slew.tcl before the ECO stage); the capacitance miss at scan_in[8] is gone on route-20 eco-1 |
| tuba_sfg:electrical:port_buffers | tool: the check cannot see the buffer inside tuba_interp at each coefficient port; `make partition-ports` stands in and passes |
| bus_plan | route-20 eco-1: every hop within its limit, two station nets over theirs (tw_in_data[73], 34 um for 20 um; tw_in_data[89], 43 um for 29 um); route-17 eco-2: two hops over (bus_hop_555, 311 um, and bus_hop_484, 291 um, for 255 um) |
| flat_timing | route-17 eco-2 fails: setup -36.7 ps at SS, hold -16.5 ps at FF, port registers up to 112.4 ps from the mean, gsmp_valid top part 604.4 ps over 577.9 ps; route-20 eco-1 fails wider: setup -118.2 ps at SS, hold -42.1 ps at FF, port registers up to 101.9 ps from the mean |
| tuba_sfg_band_ir | the drop along an interpolator's M5 pins under the bus band is counted at neither level (review finding R28) |
| gen_reset_increment | the generator's 32-bit key increment is reached from rst_n and meets timing only after placement repair |
| gen_mutant_survivors, interp_mutant_survivors | 3 control survivors in tuba_gen and 1 in tuba_interp, each shown to change no specified output |

## RTL freeze

The RTL is frozen at commit f5956a8 (Pass the underrun bits west one station
a cycle). From there an RTL change needs a reason from a report, a review or
a failing test, and CI runs coverage. The outline of each level at freeze is
given below and in the specification's floorplan section.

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
| `make place-LEVEL`, `cts-`, `groute-`, `route-`, `eco-`, `final-`, `gds-LEVEL` | one level through that stage of the flow; the eco stage swaps thresholds and repairs slew and hold on the routed database, laying again only the nets that it touches |
| `make views` | both partitions to GDS, with their LEF and a Liberty view for each corner |
| `make handoff` (also `make`) | every level to GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/handoff |
| `make signoff` | the hand-off, then the `signoff` command on every level, partitions first, and the project's own scripts; it takes hours |
| `make four-state`, `scan-shift`, `vt-share`, `flat-timing`, `bus-plan`, `partition-ports` | the project's own checks: reset without unknowns, scan shift through every chain, SLVT share, flat timing across both levels, the bus plan against the routed top, and a buffer behind each top port that a partition drives |
| `make bumps` | rewrites the bump feed points for static IR drop from the top's floorplan |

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
own ports, as meeting logic; signoff 1.6d, run again on route-17 eco-2 and
in the whole run on route-20 eco-1, gives the same 152 ports. `make partition-ports`
(scripts/partition_port_buffers.py) checks instead that each such top port's
net holds only the partition's pin and that a buffer alone drives that pin
inside the partition.

## Documents

doc/ holds the specification with its generator, top logic and interpolator
chapters, the interface specification, the design review and the
integration notes. runs/ holds the table of runs and their records.
