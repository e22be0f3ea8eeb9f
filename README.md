# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_routed.png" width="360" alt="routed foggia">

The picture is the routed and filled layout `full_17`, release 1.2. The placed design is in `runs/foggia_placed.png`.

## Status

**Release 1.2 is full_17, signed off.** `make signoff` from a clean checkout of `a2169b2` with an empty build folder built it from synthesis to GDS with seal ring and fill in one run of 179 minutes: its ECO stage ended clean after one round, the sign-off command gave `SIGNOFF PASS foggia: 29 passed`, and the project's checks that it runs afterwards (scan flush, four-state reset, clock insertion and skew, supply drop and current density) passed. The release run `signoff run signoff/foggia.toml --release` on the same build (commit `8c5ba68`, 1,713 s) gave `SIGNOFF PASS foggia: 30 passed`, with the figures within the record in `runs/signoff.csv` (21 of 21) and `"release": true` in its report. `make views-check` passed nine of nine on the hand-off folder (manifest of database sha256 804cebff18c51fe4, commit `a2169b2`), and `make reports` gave 130 figures (commit `8c5ba68`). The figures below come from these runs. Run records: `runs/full17.rst`, `runs/reports_excerpt.rst`, `runs/handoff_views.rst`, `runs/clock_budget.rst`, `runs/power_breakdown.rst`.

full_16 (`runs/full16.rst`) is an earlier layout of the same RTL, signed off by `make signoff` at `dda5bfe` and by the release run at `7eb7120`, whose ECO rounds ran in three forms of the stage and which no commit rebuilds. It has more setup margin (0.096 ns) and the same power.

Release 1.2 adds to release 1.1 the clock gating of every register group that loads on a condition (workload power 24.01 mW against 52.03 mW), the coefficient update's product as a carry-save sum with a prefix adder, and five repairs of faults that show at the pads (design review rows S3 and H1, `runs/bench_repairs.rst`):

* a read is answered even when status packets fill the response FIFO, since a status packet is queued only while four entries stay free after it;
* an axis that is enabled again in the sample of its trip starts from gate state 0, since the gate register holds state 0 while the axis does not run;
* a read of STATUS or CTRL, and a status packet, never show an axis tripped and still enabled, since AXIS_EN is masked by the fault;
* a whole-byte packet of 16 bytes or more with a bad CRC counts as a CRC error, since the receiver keeps the packet's nibble parity apart from its count;
* an hrst_n that falls on the edge of a command push cannot put a torn entry into the command FIFO, since the receiver and the FIFO's write side take a synchronously asserted host reset (`u_core.u_reset_link`).

Each repair has a test in the testbench that fails on the RTL before it; the zero-delay test of the last passes on both, as `runs/bench_repairs.rst` explains. Release 1.1 (full_14, commit `c6b4f97`) has all five faults; no ECO of it was made, so no ECO script or patch is kept.

Open and weak points (also in `signoff/pending` and doc/integration.rst, Open items):

* Margins are thin: setup at slow in func 0.017 ns and hold at slow in shift 0.018 ns, since the ECO stage ends at its first round that meets hold and meets setup with 0.01 ns to spare.
* The ECO round's own timing session and the check sessions disagree on some setup paths, for a cause not found (`signoff/pending`, eco-session-view).
* The RTL comparison rests 9 of its 31,757 compare points (the estimator's `product[16]` and eight more) on 20,000 random cycles, not on a proof, as the sign-off command notes.
* Function: the rows of `signoff/pending` on the bench (three mutant survivors that show at no pad, the weaknesses of the checks that the repair tests left, and the bench's run time).

| Target | Required | Measured on full_17 (release 1.2) | Run |
|---|---|---|---|
| clk setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | WNS >= 0 | 0.017 ns (func); typ 3.766, fast 5.881 ns; shift 3.210 / 5.942 / 7.478 ns | signoff slack, full_17 |
| hold at every corner, 0.05 ns uncertainty | >= 0 | least 0.018 ns (shift, slow, a decimator's sample register); func 0.023 ns at fast; output hold 0.032 ns at fast | signoff slack, make reports, full_17 |
| recovery and removal | >= 0 | recovery 6.007 ns, removal 0.986 ns at slow (func); removal 0.346 ns at fast | make reports, full_17 |
| scan shift mode at 25 MHz | met | setup, recovery and hold met; scan flush passes on four chains | signoff, scripts/scan_flush.sh, full_17 |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | clk 3.102 / 0.578 ns at slow, 1.971 / 0.390 ns typ, 1.333 / 0.284 ns fast; hclk 2.098 / 0.304 ns at slow | scripts/clock_tree.sh on the sign-off parasitics, full_17 |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench and signoff goals, full_17 |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench and signoff goals, full_17 |
| utilization at the floorplan | 52% | 50.4% in the outline frozen with release 1.1's RTL (51.9% then) | floorplan of release 1.2's RTL |
| global route overflow | 0 | 0 | full_17 |
| detailed route, antennas, DRC, LVS | clean | 0 violations, 0 antenna nets, DRC clean (916 markers inside the kit's black boxes not counted), LVS clean | signoff routing, antenna, drc, lvs, full_17 |
| slew, capacitance, fanout | no miss | sign-off: 0 pins over in either mode at any corner; OpenSTA's ranked list: no pin over, the nearest `u_core.u_capture_ram2.u_sram/A_DOUT[25]` at 63.1 of 64 fF at slow | signoff electrical; make reports, full_17 |
| static IR drop at 1.25 x peak power | <= 2% per rail | 0.106% (VDD), 0.113% (VSS) at 1.25 times 24.01 mW | scripts/power_grid.py, make reports, full_17 |
| current density | < 70% of the LEF DC limit | met everywhere; largest share of the ring, straps, vias and pad connections 4.0% (a TopVia2 cut of a VSS pad strap); Metal1 rails 16.6%, cell pins 31.4% (an estimate at the minimum width) | scripts/power_grid.py, make reports, full_17 |
| power of the workload | (report) | 24.01 mW at typical, 8.52 mW of it in the pad cells | signoff power, full_17 |
| cell count (plan) | about 31,000 | 72,546 logic cells, LANES = 5; the specification gives the count by unit | synthesis of release 1.2's RTL |

The grid was sized for release 1.1's workload of 52.03 mW, at which the drop was 0.264% and 0.252% and the largest density share 10.8% (full_14); it is unchanged.

Measured on full_17, `make signoff` took 1.5 minutes for synthesis, 5 for placement, 18 for the clock tree with its repair, 8 for global route, 41 for detailed routing, 27 for the ECO stage's one round, 6 for the final database, GDS and views, 67 for the sign-off command and 6 for the project's checks: 179 minutes in all.

## Verification status

| Check (sign-off command) | Result on full_17 (make signoff and release run) |
|---|---|
| lock, design, size, goals, record | pass |
| bench (12 runs on the RTL, 16 items) | pass |
| coverage | pass: lines 99.8%, branches 97.9% |
| mutants | pass: 96.7% and 95.0% in control logic; the survivors (12 and 93) show at no pad, as `signoff/pending` explains |
| gatesim | pass: all twelve runs on the synthesized and the final netlist |
| equiv, rtl, structure, crossings | pass (compared with scan_en and test_mode at 0; 9 compare points by random simulation) |
| placement, macros, grid, corners | pass |
| sdc, constrained, exceptions, clocks | pass |
| slack, electrical, parasitics | pass |
| routing, antenna, drc, lvs | pass |
| power, ir | pass |

The project's own checks on full_17: scan flush, four-state reset simulation, clock insertion and skew, supply drop and current density, and the read-back of the hand-off views all pass; the floorplan check passes in CI (doc/verification.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `foggia_pkg.sv` holds LANES, formats and the schedule |
| model/ | bit-accurate reference model used by the testbench |
| tb/ | self-checking top-level testbench, and the benches of the scan flush and four-state reset checks |
| constraints/ | `func.sdc` and `shift.sdc` and the files they source, by clock and interface |
| flow/ | Yosys, OpenROAD and KLayout scripts, one per stage, checkpoints in `build/foggia/` |
| signoff/ | sign-off configuration, the specification's limits, `signoff/pending` |
| scripts/ | the project's own checks and the CI steps |
| doc/ | specification, interface, physical design, design review, verification, integration notes |
| runs/ | run table, run records, layout pictures |
| tests/cases/ | the bad inputs on which each of the project's checks was seen to fail |

## Tools and commands

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then `signoff run --early` on the placed database, the floorplan check and the four-state reset simulation; it ends with a `N passed, N failed` line |
| `make signoff` | every stage from synthesis to the GDS and the hand-off views, then `signoff run signoff/foggia.toml --record` and the project's checks (scan flush, four-state reset, clock insertion and skew, supply drop and current density); 179 minutes as measured on full_17, whose ECO stage needed one round of up to six (see Status); `ECO_RESUME=N` runs the ECO stage on from round N's database |
| `make synth` ... `make route`, `make eco`, `make final`, `make gds` | one flow stage each, rebuilt when the content of its inputs changes; `FLOORPLAN=channels` builds the old arrangement of the coefficient SRAMs |
| `make reports` | supply drop per rail at 1.25 times the workload's power with drop maps, current density by element class and the current of each core supply pad, and timing of func and shift at slow, typical and fast, from the final database and the sign-off run (reports.mk); excerpts in `runs/reports_excerpt.rst` |
| `make views`, `make views-check` | the hand-off folder (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, manifest) and its read-back |
| `make release` | `signoff run --release` on the built layout, then the views' read-back |
| `make clock-budget` | the clk insertion of the latest register divided by part of the tree at each corner (a report) |
| `scripts/link_timing.sh` | the host link's strobe and reset-release timing on the RTL, swept over the phase of hclk against clk (the interface chapter's 6 clk and 8 hclk cycles, `runs/link_timing.rst`) |
| `make bench`, `make four-state` | the testbench's runs under the sign-off command; the four-state reset simulation of the synthesized netlist |

`build/` is a local folder (or a link to one) and is never committed.

## Open items

See `signoff/pending`, which also lists what the testbench does not cover.
