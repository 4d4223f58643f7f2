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
database: the top routed through its ECO stage (route-29), the generator
(route-10 eco) and the interpolator (route-15 eco). From west to east: the
generator, the top logic region and its stations (orange), and four
interpolators, each with its twelve banks along the south edge, its logic
above the bank row and its feedthrough repeaters in a column near the middle.

## Targets and results

**Signed off:** tuba_interp, SIGNOFF PASS on route-21 (28 checks), built with this commit's interpolator flow; tuba_gen, SIGNOFF PASS on route-11 (29 checks), whose ECO stage, final stage and views, built again with this commit's flow, are the same files (below).
**Not signed off:** the strip (tuba_sfg).

- **tuba_interp** route-21 closes the bank-pin markers and the setup miss
  of route-18: V4 is blocked along each bank's pin edge and M5 over each
  bank, so that the global router no longer leads verticals down the
  routing cell across a bank's edge, and the ECO stage's threshold swaps aim
  20 ps past zero and may take the hold repair's delay cells to a faster
  threshold. It routes clean in five passes and reads setup +21.3 ps at SS
  and hold +9.0 ps at FF at sign-off (runs/, interpolator route markers
  record).
- **The strip** was last built as route-30, on tuba_interp route-18 and
  tuba_gen route-11, and its ECO stage again as route-30 eco-2 (runs/,
  strip route-30 record). Its slew pin of route-29 is gone, it routes clean
  and flat timing meets setup and hold with the port registers within 37.8
  ps of the mean. It misses setup at SS by 8.3 ps on one west input behind
  an RVT delay cell, and sign-off's lvs finds one short at a feedthrough
  pin, where tuba_interp route-18 runs its own M5 past the pin and the
  abstract did not show it. This commit's abstract keeps such metal as
  obstruction and the strip's swaps aim 20 ps past zero; the strip has not
  been built with either, nor on route-21.
- **tuba_gen** route-11's ECO stage, final stage and views were built
  again with this commit's changes to the ECO stage's swaps and to the view
  writer, which act only through settings and blockages that tuba_gen does
  not have. Its final database, GDS, netlist, SPEF, LEF and Liberty views
  are the same files as before (sha256), so its sign-off run stands.

The table gives the specification's targets against the latest measured
figures, and each figure names the run that made it. Every open item is
listed in signoff/pending with its figure, as below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock core_clk, setup at SS | 889 ps, 5% OCV, 27 ps uncertainty | tuba_gen +5.8 ps; tuba_interp +21.3 ps (estimates: typical-only SRAM views); tuba_sfg -8.3 ps (1 endpoint, a west input) | signoff on route-11, route-21 and route-30 eco-2 |
| Hold at SS, TT and FF | met with 8 ps uncertainty | tuba_gen +9.4 ps; tuba_interp +14.9, +13.6 and +9.0 ps at SS, TT and FF; tuba_sfg +23.3, +16.2 and +8.9 ps at SS, TT and FF on route-30, both modes | signoff on route-11, route-21 and route-30 |
| Segment production period | at most 8,192 cycles | 8,192 | bench +test=workload |
| Coefficient idle cycles | 0 | 0 | bench +test=workload |
| Broadcast latency, skew (tile writes at the SRAM pins, drift at each lane) | at most 6 cycles, 0 | 3, 0 in all four instances | bench: tile writes in every run, drift step in +test=workload; the strip bench with the feedthrough monitors, 12 runs on the RTL and 12 on route-29's final netlists (partitions as route-15 eco and route-10 eco), tile writes, drift and broadcast all 3 cycles with skew 0 in every instance |
| Utilization at floorplan | 52% interpolator, 54% generator | 54.0%, 53.2% | route-15, route-10 |
| SLVT share | at most 25% of cells | 3.3% interpolator, 16.0% generator, 10.4% top | vt_share.tcl on route-21, route-11 and route-30 eco-2 |
| Static IR drop | 1% per partition, 2% top | tuba_gen 0.62% VDD, 0.53% VSS; tuba_interp 0.81% at worst, fed at the top's M6 crossings with two pairs in the band; top 1.43% at worst (estimates: SRAM power as stated) | signoff on route-11, route-21 and route-30 |
| DRC, LVS | clean | tuba_gen and tuba_interp clean, no router marker; top: drc clean on the 429 of 2,142 windows that the command draws, no router marker, one lvs short at a feedthrough pin (strip_pin_extension_short) | signoff on route-11, route-21, route-30 and route-30 eco-2 |
| Electrical (slew at SS, TT and FF) | the kit's 320 ps | met at every level (route-29's pin output4614/A is gone); the strip's port_buffers item fails as a tool row | signoff on route-11, route-21, route-30 and route-30 eco-2 |
| Bus plan | every bus wire over an interpolator on M6 in the band, on its lane's track, hops at most 1.1 times their span plus 10 um | every wire over the interpolators on M6 and every hop within its limit (longest 139 um for 123 um); 787 of 1,574 half hops and ties reach their lane's track only by a jog before the copy's pin; three remedies tried (bus lane tracks record) | bus_plan on route-30 eco-2 |
| Cells after synthesis | at most 36,000 / 50,000 / 20,000 | 17,601 / 44,349 / 16,890 | signoff on route-15 eco, route-10 eco and route-27 eco |
| Strip outline | about 1,185 x 162 um | 1,253 x 162 um | route-30 |
| Mutants | 26 of 30, 14 of 20 in control | tuba_gen 30 of 30 and 17 of 20, tuba_interp 29 of 30 and 20 of 20 (survivors, which change no specified output, listed in signoff/pending) | signoff on route-11, route-21 |
| Coverage | 90% of lines and branches | tuba_gen 98.4% and 97.3%; tuba_interp 99.1% and 97.3%; strip bench 97.8% and 94.8% (lines, branches) | signoff on route-11, route-21, route-30 |
| Scan chains | every chain shifts | 2 chains in each partition, 12 at the strip, all shift | scan_shift.sh on the final netlists of route-10 eco, route-15 eco and route-29 |
| Four-state reset | no control output unknown | pass | four_state_reset.sh |
| Flat timing | setup and hold met at SS and FF; port registers within 44.45 ps of the mean | setup +0.7 and +136.1 ps and hold +13.6 and +9.3 ps at SS and FF; port registers within 37.6 and 37.8 ps of the mean; setup +84.9 and hold +11.1 ps at TT, port registers within 38.0 ps; broadcast to station 3 +119.6 ps at SS | flat_timing.tcl on route-30 eco-2 (tuba_interp route-18) |
| Whole sign-off run | SIGNOFF PASS at every level | tuba_gen **SIGNOFF PASS** (29 checks); tuba_interp **SIGNOFF PASS** (28 checks); tuba_sfg SIGNOFF FAIL on route-30 eco-2, 24 checks pass: slack (8.3 ps at SS), lvs (one short), electrical (the port_buffers tool item and the left-over slew row, since removed) and levels (tuba_interp route-18) fail, and record is open | signoff on route-11, route-21 and route-30 eco-2 |

Run names refer to runs/README.rst.

## Open items

Each item of signoff/pending is listed below with its figure.

| Item | Figure |
|---|---|
| tuba_sfg:electrical:port_buffers | tool: the check cannot see the buffer inside tuba_interp at each coefficient port (152 ports), the same in every whole run up to route-30 eco-2 with signoff 1.6d; `make partition-ports` stands in and passes on route-30 eco-2 |
| tuba_sfg:record:* | route-30's figures differ from runs/signoff.csv (route-20 eco-3's): cell area 3,338.8 against 3,476.4 um2, wire length 359,993 against 322,420 um, 6 timing exceptions against 4 |
| strip_port_setup | route-30 eco-2 misses setup at SS by 8.3 ps on one west input (scn_data[59]) behind an RVT delay cell; the strip's swaps now aim 20 ps past zero, not yet built |
| strip_pin_extension_short | route-30 and route-30 eco-2: one lvs short (west_crossing[33] to west_lane[13]) where tuba_interp route-18 runs its own M5 past a feedthrough pin; this commit's abstract keeps such metal as obstruction, not yet built at the strip |
| flat_timing | route-30 eco-2 passes at SS, TT and FF (port registers within 37.6, 38.0 and 37.8 ps of the mean), on tuba_interp route-18; not yet on a strip built on route-21 |
| bus_plan | route-30 eco-2: all wires over the interpolators on M6 and hops within limits, but 787 of 1,574 half hops reach their lane's track only by a jog before the copy's pin; three remedies tried, the best figure stays route-29's 768 |
| feedthrough_routing | tuba_interp route-21 routes clean and is signed off; the strip routes with no marker on the feedthrough pins but is not signed off |
| eco_port_timing | the ECO stage times port paths up to 10 ps (tuba_interp) and 20 ps (strip) kinder than sign-off; cause not found; both levels' swaps aim 20 ps past zero |
| partition_dangling_buffers | two BUFx2 in each partition drive nothing (behind the tied scan_out bits); flat timing lists them apart |
| strip_scan_lanes | netlist joins fixed; no station scan enable over the slew limit on route-28 to route-30; scan lanes' half hops not measured in shift mode |
| view_input_slew | the partitions' views are written at 0 ps input slew, about 3.5 ps optimistic for each lane crossing at SS |
| flow_port_reference | tuba_gen and the strip choose their port reference before their parasitics; route-29's flow read -10.5 ps where sign-off reads +1.0 ps |
| slew_far_loads | repair_design leaves far loads over the slew target; the ECO stage's driver sizing covers it at tuba_interp and the strip, and no pin is over the limit on route-21 or route-30 |
| gen_reset_increment | the generator's 32-bit key increment is reached from rst_n; its top part reads 199.4 ps against the 200 ps budget in flat timing on route-29 |
| abstract_m5_blockages | the view writer opens the abstract over the bounding box of a level's top-layer blockages outside its macros, wherever they lie (right today) |
| tree_wire_rule | the tree builder's default double-spacing rule on the top nets of every tree is chosen by no flow file; tuba_interp clears it below its clock gates |
| eco_marker_passes | every marker pass of the ECO stage is a whole router call; route-17's stage was stopped after 142 minutes, and route-19's marker passes raised 4 markers to 10 |
| feedthrough_gate_toggle | at gate level the monitors' lanes-toggled count follows the random start state, not the workload |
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
the project's own stands in. One item is open so: sign-off's port_buffers
item reads each partition as a Liberty cell, so it counts the 152
coefficient ports, which tuba_interp drives through a BUFx2 at each of its
own ports, as meeting logic; signoff 1.6d, run again on route-17 eco-2, in
the whole runs on route-20 eco-1 and eco-3 and in the whole runs on route-27
eco, route-28, route-29, route-30 and route-30 eco-2, gives the same 152
ports. `make partition-ports`
(scripts/partition_port_buffers.py) checks instead that each such top port's
net holds only the partition's pin and that a buffer alone drives that pin
inside the partition.

## Documents

doc/ holds the specification with its generator, top logic and interpolator
chapters, the interface specification, the design review and the
integration notes. runs/ holds the table of runs and their records.
