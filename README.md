# tuba-sfg

tuba-sfg is the scintillation fading generator strip of a GNSS array channel
emulator, in ASAP7 at 1.125 GHz. A generator partition (tuba_gen) synthesizes
a frozen random pattern of phase and log-amplitude in 64 x 64-point tiles, the
top logic turns it into 16-bit I/Q gain and broadcasts it, and four copies of
an interpolator partition (tuba_interp) each emit one bilinearly interpolated
coefficient per cycle to the convolver array above them. The strip holds 54
SRAMs and about 128,000 cells after synthesis.

![Placed strip](doc/layout.png)

The picture shows the placed strip of run place-2 (scripts/strip_picture.py): from west to east the generator, the top logic region (orange), and four interpolators, each with its twelve banks along the south edge and its station (orange) in the channel to its west.

## Targets and results

The design is **not signed off**. The table gives the specification's
targets against the latest measured figures; each figure names the run that
made it. Open items are listed in signoff/pending.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock core_clk | 889 ps at SS, 5% OCV, 27 ps setup uncertainty | after placement, ideal clock: tuba_interp +0.3 ps, tuba_gen -0.6 ps, tuba_sfg +0.2 ps (estimates: typical-only SRAM views) | place-2, place-3 |
| Segment production period | at most 8,192 cycles | 8,192 | bench +test=workload |
| Coefficient idle cycles | 0 | 0 | bench +test=workload |
| Broadcast latency, skew | at most 6 cycles, 0 | 3, 0 | bench +test=workload |
| Utilization at floorplan | 52% interpolator, 54% generator | 53.3%, 53.3% | place-2, place-3 |
| SLVT share | at most 25% of cells | 1.9% interpolator, 10.0% generator, 6.3% top | place-2, place-3 |
| Cells after synthesis | 18,000 / 25,000 / 10,000 planned | 16,880 / 44,570 / 16,686 | place-2, place-3 (runs/README.rst); first synthesis record for the sweep |
| Strip outline | about 1,185 x 162 um | 1,253 x 162 um | top placement |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | signoff mutants |
| Scan chains | every chain shifts | 12 chains, 20,437 flops, all shift | scan_shift.sh |
| Four-state reset | no control output unknown | pass | four_state_reset.sh |
| Static IR drop, DRC, LVS, routed timing | 3%, clean, clean, met | not run: no level is routed yet | |

Run names refer to runs/README.rst. The clock tree, routing, GDS and a whole
signoff run at every level are the next work.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: unit tests, signoff's lock, design, bench and mutant checks, the interpolator through global placement with its floorplan, scan and constraint checks, and signoff's early run at every level |
| `make unit` | the unit tests of each partition and of the top logic against the bit-accurate models |
| `make vectors` | rewrites the bench's vectors in tests/cases from the models |
| `make place-LEVEL` | synthesis, floorplan and placement of tuba_interp, tuba_gen or tuba_sfg |

The build folder is build/. The flow is a small Tcl library in flow/, with
settings and floorplan scripts per level, driven by flow/flow.mk.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3 with numpy, and the ASAP7 platform of OpenROAD-flow-scripts at
$FLOW_HOME. .ci/run installs what a package manager can provide.

## Documents

doc/ holds the specification with its generator, top logic and interpolator
chapters, the interface specification, the design review and the
integration notes. runs/ holds the table of runs and their
records.
