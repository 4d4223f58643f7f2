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
database: the top routed (route-20 eco-3), the generator (route-9 eco-3) and
the interpolator (route-11 eco-3). From west to east: the generator, the top
logic region and its stations (orange), and four interpolators, each with
its twelve banks along the south edge, its read registers and channel
buffers above the bank row, and its station in the channel to its west.

## Targets and results

tuba_gen is signed off with SIGNOFF PASS on route-9 eco-3, through the
flow's ECO stage, and was signed off again (28 checks pass) with the flow of
commit c3b55cb, which records route-20 eco-3. tuba_interp gave SIGNOFF PASS
on route-11 eco-3 in the same way, with its supplies held along the whole of
each M5 pin. Its supply analysis is now fed only where the top's M6 straps
cross those pins. With two strap pairs inside the bus band its ir check
reads 0.77% and 0.83% against 1% (3.10% without them), but the partition
now holds the feedthrough and has not been signed off with it, so
tuba_interp is **not signed off**. Neither is the strip (tuba_sfg).

The latest database with a whole sign-off run is route-20 eco-3: the reply
registers fenced beside the west pins, the clock tree's wire rule at the
default width with double spacing, BUFx12f port buffers, and an ECO stage
that balances the clock tree again on the routed parasitics, leaves the
clock out of its threshold swaps, and runs twice on the strip, the second
time on its own routes (runs/, route-20 and clock balance ECO records). The
flow at this commit differs in two ways. Its ECO stage balances the clock
in one round on flat-timed partition insertion behind a BUFx12f pin pad,
which on route-20's routed database gives route-20 eco-4, with no whole
sign-off run yet. Its floorplan splits the generator's reset register from
the top's and places it beside u_gen's rst_n pin, which has been run
through placement only (one round balance record). The whole sign-off
run on route-20 eco-3 (recorded in runs/signoff.csv) ends SIGNOFF OPEN and
passes every check but electrical: setup +3.0 ps at SS and hold +1.9 ps at FF on the partitions'
views, no router marker, drc clean on the 429 of 2,142 windows that the
command draws, lvs, rtl, equiv, gatesim, bench, mutants, coverage, ir and
levels. electrical stays open on the slew at the far ends of the bus hops
over the interpolators and on the port_buffers item, which the command
cannot judge. Of the project's own checks, flat timing and the bus plan
fail on it. That run read partition views that had been timed without
parasitics. On the views rebuilt with them, sign-off's timing of the strip
misses setup by 11.3 ps at SS and hold by 19.0 ps at FF (runs/, hand-off
view timing record). The feedthrough has been through the flow to global route at both levels.
tuba_interp with the lanes clear of the band's strap rows reads setup
-0.7 ps and hold +9.4 ps at global route (groute-13, made with a repair
option that the flow does not hold yet), and with the earlier
lane rule it was routed and through its ECO stage with 3 router markers
left (route-12 eco-1). The strip on early views of that partition reached
global route with no overflow, setup -29.6 ps and hold -13.7 ps (groute-25,
strip feedthrough record), and its floorplan at this commit places the
band's supply pairs with no lane under them on groute-13's pins. No level
with the feedthrough has had a sign-off run, so the figures below come from
the databases before it unless a row says otherwise.

The table gives the specification's targets against the latest
measured figures, and each figure names the run that made it. Every open
item is listed in signoff/pending with its figure, as below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock core_clk, setup at SS | 889 ps, 5% OCV, 27 ps uncertainty | tuba_gen +5.8 ps; tuba_interp +8.4 ps (extracted; estimates: typical-only SRAM views); tuba_sfg -11.3 ps on the rebuilt partition views, +3.0 ps on the old ones (flat timing of route-20 eco-3: -46.4 ps at the west inputs) | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-3; signoff --only timing on the rebuilt views |
| Hold at SS and FF | met with 8 ps uncertainty | tuba_gen +9.4 ps; tuba_interp +3.1 ps; tuba_sfg -19.0 ps at FF on the rebuilt partition views, +1.9 ps on the old ones (flat timing of route-20 eco-3: -20.9 ps into tuba_gen) | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-3; signoff --only timing on the rebuilt views |
| Segment production period | at most 8,192 cycles | 8,192 | bench +test=workload |
| Coefficient idle cycles | 0 | 0 | bench +test=workload |
| Broadcast latency, skew (tile writes at the SRAM pins, drift at each lane) | at most 6 cycles, 0 | 3, 0 in all four instances | bench: tile writes in every run, drift step in +test=workload |
| Utilization at floorplan | 52% interpolator, 54% generator | 53.8%, 53.2% | route-11, route-9 |
| SLVT share | at most 25% of cells | 2.6% interpolator, 16.0% generator, 6.5% top | vt_share.tcl on route-11 eco-3, route-9 eco-3 and route-20 eco-3 |
| Static IR drop | 1% per partition, 2% top | tuba_gen 0.62% VDD, 0.53% VSS; tuba_interp 0.77% VDD, 0.83% VSS fed at the top's M6 crossings with two pairs in the band (3.10% without them, 0.49% and 0.50% with its pins held whole); top 1.80% VDD, 1.78% VSS (estimates: SRAM power as stated) | signoff on route-9 eco-3, route-11 eco-3 (ir alone for the crossings) and route-20 eco-3 |
| DRC, LVS | clean | tuba_gen and tuba_interp clean, no router marker; top: drc clean on the 429 of 2,142 windows that the command draws, lvs clean, no router marker | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-3 |
| Bus plan | every bus wire over an interpolator on M6 in the band, hops at most 1.1 times their span plus 10 um | every bus wire over the interpolators on M6 in the band and every hop within its limit; two station nets over theirs (tw_in_data[73], 34 um for 20 um; tw_in_data[89], 43 um for 29 um) | bus_plan on route-20 eco-3 |
| Cells after synthesis | at most 36,000 / 50,000 / 20,000 | 17,251 / 44,349 / 16,890 | signoff on route-11, route-9 and route-20 eco-3 |
| Strip outline | about 1,185 x 162 um | 1,253 x 162 um | route-20 eco-3 |
| Mutants | 26 of 30, 14 of 20 in control | tuba_gen 30 of 30 and 17 of 20, tuba_interp 29 of 30 and 20 of 20 (survivors, which change no specified output, listed in signoff/pending) | signoff on route-9 eco-3, route-11 eco-3 |
| Coverage | 90% of lines and branches | tuba_gen 98.4% and 97.3%; tuba_interp 99.1% and 97.3% (lines, branches) | signoff on route-9 eco-3, route-11 eco-3 |
| Scan chains | every chain shifts | 2 chains in each partition, 12 at the strip, all shift | scan_shift.sh on the final netlists of route-9 eco-3, route-11 eco-3 and route-20 eco-3 |
| Four-state reset | no control output unknown | pass | four_state_reset.sh |
| Whole sign-off run | SIGNOFF PASS at every level | tuba_gen **SIGNOFF PASS**, 28 checks; tuba_interp **SIGNOFF PASS**, 28 checks (both run again with the flow of c3b55cb), before its ir check was fed at the top's crossings, where it fails; tuba_sfg SIGNOFF OPEN, not signed off (28 checks pass; electrical stays open); figures in runs/signoff.csv | signoff on route-9 eco-3, route-11 eco-3 and route-20 eco-3 |

Run names refer to runs/README.rst.

## Open items

Each item of signoff/pending is listed below with its figure.

| Item | Figure |
|---|---|
| tuba_sfg:slack:setup/func/SS, tuba_sfg:slack:hold/*/FF | on the rebuilt partition views: setup -11.3 ps at SS (u_reset to u_gen/rst_n), hold -19.0 ps at FF on 76 endpoints (u_config to u_gen/gcfg_data[20]) |
| tuba_sfg:electrical:slew/* | up to 0.533 ns at the far ends of the bus hops, 283 pins at SS (route-20 eco-3; route-17: 0.58 ns, 290 pins); double spacing on the hops' M6 wires was tried twice: on every hop the global router did not converge (groute-19), and on one hop of each shared band row 144 far ends stayed over the limit, against 272 (route-21, scripts/hop_slew.tcl before the ECO stage); the capacitance miss at scan_in[8] is gone on route-20 eco-1 |
| tuba_sfg:electrical:port_buffers | tool: the check cannot see the buffer inside tuba_interp at each coefficient port (152 ports); `make partition-ports` stands in and passes on route-20 eco-3 |
| bus_plan | route-20 eco-3 (as eco-1): every hop within its limit, two station nets over theirs (tw_in_data[73], 34 um for 20 um; tw_in_data[89], 43 um for 29 um) |
| flat_timing | route-20 eco-4 fails: setup -31.8 ps at SS on the reset path into tuba_gen, whose top part is 296.9 ps over 200.0 ps (the split at the floorplan is run through placement only), hold -16.6 ps at SS and -4.9 ps at TT at the west inputs, 12 drivers unannotated; port registers within 39.1, 35.2 and 32.5 ps of the mean at SS, TT and FF, and hold at FF +1.3 ps, both met; route-20 eco-3 failed wider (setup -46.4 ps, hold -20.9 ps at FF, port registers up to 67.2 ps from the mean) |
| gen_reset_increment | the generator's 32-bit key increment is reached from rst_n; with rst_n at the 200 ps budget it meets setup by 33.1 ps at SS on route-9 eco-3, only through placement repair |
| feedthrough_routing | tuba_interp route-12 eco-1 (earlier lane rule): 3 M4 markers at bank 10, setup +5.6 ps, hold +9.0 ps; groute-13 (lanes clear of the strap rows): setup -0.7 ps, hold +9.4 ps, not routed; strip groute-25 on early views: setup -29.6 ps, hold -13.7 ps, no overflow; no sign-off run on any |
| strip_scan_lanes | groute-25's netlist joins u_interp0's ft_west_out[8:3] straight to scan_out[9:4] (unescaped net names); channel 0's scan_en repeater on the unbuffered port net, 2.4 ns input slew; scan_in half hops about 104 ps against 94 ps |
| band_global_route | the global router sees about 4 of 9 M6 tracks a cell over an interpolator with the partition's M5 obstruction; groute-25 had no overflow only with a scratch LEF without it, not in the flow; 186 of 1,574 half hops off their track, bus plan fails |
| interp_groute_buffer_removal | tuba_interp's global route with the new lane rule stops on GRT-0229 after repair removes buffers; groute-13 came from the script with -skip_buffer_removal, not in the flow, so make stops there |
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
own ports, as meeting logic; signoff 1.6d, run again on route-17 eco-2 and
in the whole runs on route-20 eco-1 and eco-3, gives the same 152 ports. `make partition-ports`
(scripts/partition_port_buffers.py) checks instead that each such top port's
net holds only the partition's pin and that a buffer alone drives that pin
inside the partition.

## Documents

doc/ holds the specification with its generator, top logic and interpolator
chapters, the interface specification, the design review and the
integration notes. runs/ holds the table of runs and their records.
