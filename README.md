# tuba-sfg

tuba-sfg is the scintillation fading generator strip of a GNSS array channel
emulator, in ASAP7 at 1.125 GHz. A generator partition (tuba_gen) synthesizes
a frozen random pattern of phase and log-amplitude in 64 x 64-point tiles, the
top logic turns it into 16-bit I/Q gain and broadcasts it, and four copies of
an interpolator partition (tuba_interp) each emit one bilinearly interpolated
coefficient per cycle to the convolver array above them. The strip holds 54
SRAMs and about 80,000 cells after synthesis.

![Placed strip](doc/layout.png)

The picture is the placed strip of the run named under it in runs/.

## Targets and results

The design is **not signed off**. The table gives the specification's
targets against the latest measured figures; each figure names the run that
made it. Open items are listed in signoff/pending.

LAYOUT_TABLE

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

doc/ holds the specification (doc/specification.rst with the generator, top
logic and interpolator chapters), the interface specification, the design
review and the integration notes. runs/ holds the table of runs and their
records.
