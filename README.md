# tuba-sfg

tuba-sfg is the scintillation fading generator strip of a GNSS array channel
emulator, in ASAP7 at 1.125 GHz. A generator partition (tuba_gen) synthesizes
a frozen random pattern of phase and log-amplitude in 64 x 64-point tiles, the
top logic turns it into 16-bit I/Q gain and broadcasts it, and four copies of
an interpolator partition (tuba_interp) each emit one bilinearly interpolated
coefficient per cycle to the convolver array above them. Each interpolator
serves 24 array elements (ELEMENTS = 24), so each element is updated every 24
cycles. The strip holds 54 SRAMs and about 128,000 cells after synthesis.

![Placed strip](doc/layout.png)

The picture (scripts/strip_picture.py) shows every level from its final
database: the strip route-33, the generator route-11 and the interpolator
route-22. From west to east: the generator, the top logic region and its
stations (orange), and four interpolators, each with its twelve banks along
the south edge, its logic above the bank row and its feedthrough repeaters in
a column near the middle.

## Targets and results

**Signed off:** tuba_gen, SIGNOFF PASS on route-11 (29 checks).
**Not signed off:** tuba_interp route-22 (SIGNOFF OPEN), whose only open items are its through paths as sign-off times them behind a driving cell (below); the strip (tuba_sfg) route-33 (SIGNOFF OPEN), whose open items are the port_buffers tool item and tuba_interp's report (levels).

The strip route-33 is built on tuba_interp route-22 and tuba_gen route-11.

The table gives the specification's targets against the latest measured
figures, and each figure names the run that made it. Run names refer to
runs/README.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock core_clk, setup at SS | 889 ps, 5% OCV, 27 ps uncertainty | tuba_gen +5.8 ps; tuba_interp +16.9 ps on the register paths (estimates: typical-only SRAM views), -108.1 ps on the through paths behind sign-off's driver; tuba_sfg +20.2 ps | signoff on route-11, route-22 and route-33 |
| Through paths of tuba_interp | 89 ps inside at 160, 150 and 145 ps input transition and 38 fF | +23.2, +37.1 and +46.5 ps at SS, TT and FF under the transition alone (65.8 ps from pin to pin at SS); sign-off's driver gives at least 170.8, 157.0 and 149.2 ps at the pins and reads -108.1, -86.9 and -65.0 ps | feed-ports and signoff on route-22 |
| Hold at SS, TT and FF | met with 8 ps uncertainty | tuba_gen +17.4, +13.7 and +9.4 ps; tuba_interp +13.6, +15.3 and +11.5 ps; tuba_sfg +22.4, +15.8 and +7.1 ps at SS, TT and FF, both modes | signoff on route-11, route-22 and route-33 |
| Segment production period | at most 8,192 cycles | 8,192 | bench +test=workload |
| Coefficient idle cycles | 0 | 0 | bench +test=workload |
| Broadcast latency, skew (tile writes at the SRAM pins, drift at each lane) | at most 6 cycles, 0 | 3, 0 in all four instances | bench: tile writes in every run, drift step in +test=workload; the strip's gate-level bench (signoff gatesim on route-33, 24 items) |
| Utilization at floorplan | 52% interpolator, 54% generator | 54.0%, 53.2% | route-22, route-11 |
| SLVT share | at most 25% of cells | 3.4% interpolator, 16.0% generator, 10.5% top | vt_share.tcl on route-22, route-11 and route-33 |
| Static IR drop | 1% per partition, 2% top | tuba_gen 0.62%; tuba_interp 0.92% VDD and 0.89% VSS, fed at the top's M6 crossings; top 1.44% VDD and 1.42% VSS (estimates: SRAM power as stated) | signoff on route-11, route-22 and route-33 |
| DRC, LVS | clean | tuba_gen and tuba_interp clean, no router marker; top: drc clean on the windows that the command draws, no router marker, no open, no short | signoff on route-11, route-22 and route-33 |
| Electrical (slew at SS, TT and FF) | the kit's 320 ps | met at both partitions; top met, with the port_buffers tool item (152 ports) open as before | signoff on route-11, route-22 and route-33 |
| Bus plan | every bus wire over an interpolator on M6 in the band, on its lane's track, hops at most 1.1 times their span plus 10 um | every wire over the interpolators on M6 and every hop within its limit (longest 138 um for 121 um); 791 of 1,574 half hops and ties reach their lane's track only by a jog before the copy's pin; three remedies tried (bus lane tracks record) | bus_plan on route-33 |
| Cells after synthesis | at most 36,000 / 50,000 / 20,000 | 17,601 / 44,349 / 17,037 | signoff on route-22, route-11 and route-33 |
| Strip outline | about 1,185 x 162 um | 1,253 x 162 um | route-33 |
| Mutants | 26 of 30, 14 of 20 in control | tuba_gen 30 of 30 and 17 of 20, tuba_interp 29 of 30 and 20 of 20 (survivors, which change no specified output, listed in signoff/pending) | signoff on route-11, route-22 |
| Coverage | 90% of lines and branches | tuba_gen 98.4% and 97.3%; tuba_interp 99.1% and 97.3%; strip bench 97.8% and 94.8% (lines, branches) | signoff on route-11, route-22; the strip's bench at this commit (`make function`) |
| Scan chains | every chain shifts | 2 chains in each partition, 12 at the strip, all shift | scan_shift.sh on the final netlists of route-11, route-22 and route-33 |
| Four-state reset | no control output unknown | pass | four_state_reset.sh at this commit |
| Flat timing | setup and hold met at SS, TT and FF; every partition pin's top part within its budget (200 ps for rst_n); port registers within 44.45 ps of the mean | setup +5.8, +129.5 and +178.8 ps and hold +11.6, +7.9 and +7.1 ps at SS, TT and FF; rst_n top parts up to 181.6 ps at SS (u_gen 172.0 ps); port registers within 43.3, 37.0 and 34.4 ps of the mean | flat_timing.tcl on route-33 (tuba_interp route-22, tuba_gen route-11) |
| Whole sign-off run | SIGNOFF PASS at every level | tuba_gen **SIGNOFF PASS** (29 checks); tuba_interp SIGNOFF OPEN on route-22 (28 checks pass, slack open on the through paths, three tool rows; an earlier run with --record wrote its figures); tuba_sfg SIGNOFF OPEN on route-33 with 27 checks passing: electrical is open on the port_buffers tool row and levels on tuba_interp's OPEN report; the run, with --record, wrote route-33's figures to runs/signoff.csv, so record was not compared | signoff on route-11, route-22 and route-33 |

## Open items

Each item of signoff/pending is listed below with its figure.

| Item | Figure |
|---|---|
| tuba_interp:slack:output_setup/func/SS, TT, FF | tool: sign-off takes no input without a driving cell, and the inverter that gives the through inputs at least the specified slew adds its own delay (about 131 ps at SS) to every through path: -108.1, -86.9 and -65.0 ps on route-22, all 227 through endpoints; under the specified transition alone +23.2, +37.1 and +46.5 ps (`make feed-ports`) |
| tuba_sfg:levels:tuba_interp | tuba_interp is not signed off (its through-path rows) |
| tuba_sfg:electrical:port_buffers | tool: the check cannot see the buffer inside tuba_interp at each coefficient port (152 ports), the same in every whole run up to route-33 with signoff 1.6d; `make partition-ports` stands in |
| bus_plan | route-33: all wires over the interpolators on M6 and hops within limits, but 791 of 1,574 half hops reach their lane's track only by a jog before the copy's pin; three remedies tried, the best figure stays route-29's 768 |
| gen_reset_increment | the generator's 32-bit key increment is reached from rst_n and meets setup only through placement repair; the top part of rst_n reads 172.0 ps against the 200 ps budget in flat timing on route-33 |
| feedthrough_routing | both levels route with no marker, open or short on the feedthrough pins; neither is signed off |
| view_input_slew | the partitions' views are written at 0 ps input slew, so at the specified 160 ps edge a top that times on them is about 30 ps optimistic for each lane crossing at SS (65.8 against 35.9 ps, derated) |
| eco_port_timing | the ECO stage times port paths up to 10 ps (tuba_interp) and 20 ps (strip) kinder than sign-off; cause not found (flat timing had chosen its reference before its parasitics, as the stage does; not tried there); route-33 reads +20.1 ps in the stage and +20.2 ps at sign-off |
| partition_dangling_buffers | two BUFx2 in each partition drive nothing (behind the tied scan_out bits); flat timing lists them apart |
| strip_scan_lanes | netlist joins fixed; no station scan enable over the slew limit on route-28 to route-30; scan lanes' half hops not measured in shift mode |
| flow_port_reference | tuba_gen and the strip choose their port reference before their parasitics; route-29's flow read -10.5 ps where sign-off reads +1.0 ps |
| slew_far_loads | repair_design leaves far loads over the slew target; the ECO stage's driver sizing covers it, and no pin is over the limit on route-22 or route-33 |
| abstract_m5_blockages | the view writer opens the abstract over the bounding box of a level's top-layer blockages outside its macros, wherever they lie (right today) |
| tree_wire_rule | the tree builder's default double-spacing rule on the top nets of every tree is chosen by no flow file; tuba_interp clears it below its clock gates |
| eco_reopen_session | the ECO stage's reopen step, in a session of its own, stopped with DRT-1231 on a pin of a net it did not touch both times it ran at the strip, so it cannot mend an open; it stops the stage, and the apply steps of route-32 and route-33 laid every net |
| eco_marker_passes | every marker pass of the ECO stage is a whole router call; route-17's stage was stopped after 142 minutes |
| feedthrough_gate_toggle | at gate level the monitors' lanes-toggled count follows the random start state, not the workload |
| gen_mutant_survivors, interp_mutant_survivors | 3 control survivors in tuba_gen and 1 in tuba_interp, each shown to change no specified output |

## RTL freeze

The RTL is frozen at commit f5956a8 (Pass the underrun bits west one station
a cycle). From there an RTL change needs a reason from a report, a review or
a failing test, and CI runs coverage. The outline of each level at freeze is
given below and in the specification's floorplan section.

The RTL has changed twice since freeze. Every copy of tuba_interp holds an
unregistered feedthrough repeater for each lane that crosses it (ports
ft_east_in, ft_east_out, ft_west_in and ft_west_out), and the strip passes
its buses, station reset, status and scan links through them
(specification, sections 6.1 to 6.4), because the bus hops over the
interpolators broke the kit's 320 ps slew limit behind a BUFx12f. The
broadcast latency stays 3 cycles in every instance, and the outline does
not change. The parser counts every commit on its way, so a PATTERN or
COMMIT behind two COMMITs in flight is answered BUSY, and scn_ready is held
low after edges a + 2 and a + 3 for a COMMIT, a RUN start or a RUN stop
accepted at edge a (interface specification, section 6.1). The run records
give the reports behind both changes.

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
| `make four-state`, `scan-shift`, `vt-share`, `flat-timing`, `bus-plan`, `partition-ports`, `feed-ports` | the project's own checks: reset without unknowns, scan shift through every chain, SLVT share, flat timing across both levels at SS, TT and FF with the feedthrough lanes and the broadcast path (and `make flat-timing-bad`, on a planted slow lane), the bus plan against the routed top, a buffer behind each top port that a partition drives, and tuba_interp's through inputs: the slew that sign-off's driver gives them and the through paths under the specified transition alone (and `make feed-ports-bad`, on a planted fast edge) |
| `make feedthrough-netlist` | the strip bench's twelve runs with a monitor on every copy's feedthrough ports, on the final netlist of every level (it fails when one is missing), with each run's tile-write, drift and broadcast latency and skew; `make feedthrough-netlist-bad` passes only when it fails on a netlist with two lanes swapped and one tied |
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
the project's own stands in. Two items are open so. Sign-off takes no input
of a partition without a driving cell, where the specification gives
tuba_interp's through inputs a transition and no driver. Its sessions drive
them from INVxp33_ASAP7_75t_R with input edges that give at least the
specified slew, and that inverter's own delay then stands on every through
path (three slack rows). `make feed-ports` reads the slew and times the
through paths under the specified transition alone. Sign-off's port_buffers
item reads each partition as a Liberty cell, so it counts the 152
coefficient ports, which tuba_interp drives through a BUFx2 at each of its
own ports, as meeting logic; signoff 1.6d, run again on route-17 eco-2, in
the whole runs on route-20 eco-1 and eco-3 and in the whole runs on route-27
eco, route-28, route-29, route-30, route-30 eco-2, route-31, route-32 and route-33, gives the same 152
ports. `make partition-ports`
(scripts/partition_port_buffers.py) checks instead that each such top port's
net holds only the partition's pin and that a buffer alone drives that pin
inside the partition.

## Documents

doc/ holds the specification with its generator, top logic and interpolator
chapters, the interface specification, the design review and the
integration notes. runs/ holds the table of runs and their records.
