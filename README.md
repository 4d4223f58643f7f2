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
database: the top routed (route-8), the generator (route-5) and the
interpolator (route-6), all from the flow at commit e185715. The partitions'
figures below come from route-9 (tuba_gen) and route-10 (tuba_interp), made
from the flow at commit 07c90e2 and signed off at commit 32a7ef4; the top's
come from route-8. From west to east: the generator, the top logic
region and its stations (orange), and four interpolators, each with its
twelve banks along the south edge, its read registers and channel buffers
above the bank row, and its station in the channel to its west.

## Targets and results

The generator partition tuba_gen is signed off (SIGNOFF PASS on route-9).
The interpolator and the strip are **not signed off**. The table gives the specification's
targets against the latest measured figures, and each figure names the run
that made it. Open items are listed in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock core_clk, setup at SS | 889 ps, 5% OCV, 27 ps uncertainty | tuba_gen +5.8 ps; tuba_interp -14.1 ps on 13 endpoints; tuba_sfg -1,054.6 ps on the broadcast hops (all extracted; estimates: typical-only SRAM views) | signoff on route-9, route-10, route-8 |
| Hold at SS and FF | met with 8 ps uncertainty | tuba_gen +3.1 ps; tuba_interp -3.2 ps on 4 tile-data inputs; tuba_sfg -157.3 ps (lane 3 against the broadcast register) | signoff on route-9, route-10; route-8 |
| Segment production period | at most 8,192 cycles | 8,192 | bench +test=workload |
| Coefficient idle cycles | 0 | 0 | bench +test=workload |
| Broadcast latency, skew (tile writes at the SRAM pins, drift at each lane) | at most 6 cycles, 0 | 3, 0 in all four instances | bench: tile writes in every run, drift step in +test=workload |
| Utilization at floorplan | 52% interpolator, 54% generator | 53.8%, 53.2% | route-10, route-9 |
| SLVT share | at most 25% of cells | 2.5% interpolator and 16.0% generator (final reports), 6.4% top | route-10, route-9, route-8 |
| Static IR drop | 1% per partition, 2% top | tuba_gen and tuba_interp pass over their own supply pins (estimates: SRAM power as stated); tuba_sfg VSS 5.89% against 2%, with VDD not judged because the generator's VDD is open at the top | signoff on route-9, route-10, route-8 |
| DRC, LVS | clean | tuba_gen clean; tuba_interp DRC clean, 5 router markers and one short to VDD over bank 2; tuba_sfg 59,577 V6 spacing and 1,029 M6 width markers in the via stacks to the M8 straps and 36 among the west pins (429 of 2,142 windows), LVS 8 shorts and the generator's VDD open | signoff on route-9, route-10, route-8 |
| Cells after synthesis | at most 36,000 / 50,000 / 20,000 | 17,251 / 44,349 / 16,845 | signoff on route-10, route-9; cts-5 |
| Strip outline | about 1,185 x 162 um | 1,253 x 162 um | route-8 |
| Mutants | 26 of 30, 14 of 20 in control | tuba_gen 30 of 30 and 17 of 20, tuba_interp 29 of 30 and 20 of 20 (survivors, which change no specified output, listed in signoff/pending) | signoff on the RTL of route-9, route-11 |
| Coverage | 90% of lines and branches | 96.9%, 95.5% | signoff on route-9 |
| Scan chains | every chain shifts | final netlists: 2 chains in each partition, 12 at the strip with 20,441 flops, all shift | scan_shift.sh |
| Four-state reset | no control output unknown | pass | four_state_reset.sh |
| Whole sign-off run | SIGNOFF PASS at every level | tuba_gen **SIGNOFF PASS**; tuba_interp OPEN, 24 checks pass (routing, lvs, slack, electrical open); tuba_sfg FAIL, 9 pass and 12 open, not run again on the new partitions; figures in runs/signoff.csv | signoff on route-9, route-10, route-8 |

Run names refer to runs/README.rst.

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
| `make place-LEVEL`, `cts-`, `groute-`, `route-`, `final-`, `gds-LEVEL` | one level through that stage of the flow |
| `make views` | both partitions to GDS, with their LEF and a Liberty view for each corner |
| `make handoff` (also `make`) | every level to GDS, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in build/handoff |
| `make signoff` | the hand-off, then the `signoff` command on every level, partitions first, and the project's own scripts; it takes hours |
| `make four-state`, `scan-shift`, `vt-share`, `flat-timing`, `bus-plan` | the project's own checks: reset without unknowns, scan shift through every chain, SLVT share, flat timing across both levels, and the bus plan against the routed top |
| `make bumps` | rewrites the bump feed points for static IR drop from the top's floorplan |

The build folder is build/. A stage is rebuilt when the checksums of its
inputs change. The flow is a small Tcl library in flow/lib, with setup,
floorplan and clock files per level in flow/LEVEL, driven by flow/flow.mk.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts at
$FLOW_HOME. .ci/run installs what a package manager can provide.

## Documents

doc/ holds the specification with its generator, top logic and interpolator
chapters, the interface specification, the design review and the
integration notes. runs/ holds the table of runs and their records.
