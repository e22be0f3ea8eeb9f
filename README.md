# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_routed.png" width="360" alt="routed foggia">

The picture is the routed and filled layout `full_14`, release 1.1, built by `make signoff` from a clean checkout (see below). The placed design of the frozen RTL is in `runs/foggia_placed.png`.

## Status

**Release 1.1 is full_14, signed off.** `make signoff` from a clean checkout of `3567809` with an empty build folder built it from synthesis to the routed layout and ran the ECO stage's two rounds, which left one register 1.2 ps short of setup; the sign-off command failed that layout on slack alone. The ECO stage's third round was then run from the second round's database (`ECO_RESUME=2`, commit `da39048`, which also makes three rounds the default), and `make signoff` at `da39048` went on from the final database to GDS with seal ring and fill, the hand-off views and `SIGNOFF PASS foggia: 29 passed`; the project's checks that it runs afterwards (scan flush, four-state reset, clock insertion and skew, supply drop and current density) passed. The release run `signoff run signoff/foggia.toml --release` (commit `c6b4f97`, 2,218 s) on the same build gave `SIGNOFF PASS foggia: 30 passed`, with the figures within the record in `runs/signoff.csv` (21 of 21) and `"release": true` in its report, and `make views-check` passed nine of nine on the hand-off folder that `make signoff` wrote (manifest of database sha256 1fbca3af29c9d46b, commit `da39048+`). `make reports` passed (130 figures, commit `c6b4f97+`). Run records: `runs/full14_signoff.rst`, `runs/eco_stage.rst`, `runs/reports_excerpt.rst`, `runs/handoff_views.rst`, `runs/clock_budget.rst`.

full_14 is the first layout whose ECO stage counts the pins that OpenSTA's ranked limit list shows over their limit, which gave the SRAM data outputs `u_core.u_coef_ram1.u_sram/A_DOUT[63]` and `u_core.u_capture_ram1.u_sram/A_DOUT[18]` a buffer each; on release 1.0 (full_13, `runs/full13_signoff.rst`) they were 0.86 fF and 0.06 fF over their 64 fF at slow.

The RTL was frozen at commit `c952505` with the outline: a die of 2,526 x 2,526 um (6,380,676 um2, a locked goal) around a core of 1,824.00 x 1,825.74 um. The coefficient SRAMs stand in two rows along the north and south core edges with their pin edges facing the logic, and the capture SRAMs in one column on the east edge (`runs/floorplan_trial.rst`).

**Release 1.2 (lower workload power and the function repairs) is laid out as full_16, and signed off by `make signoff`** (`runs/full16.rst`, picture `runs/full16_routed.png`). Its RTL adds to release 1.1 the clock gating of release 1.2, five repairs of faults that show at the pads (commits `1f4161d` and `e7cfaaf`, design review rows S3 and H1, `runs/bench_repairs.rst`), and the coefficient update's product as a carry-save sum with a prefix adder (`178a669`), which had left full_15 at -0.622 ns after its ECO stage (`runs/full15.rst`). The repairs:

* a read could go unanswered when status packets filled the response FIFO, during an hclk stop or with hclk stopping often. A status packet is now queued only while four entries stay free after it;
* an axis enabled again in the sample of its trip restarted from its pre-trip gate state. The gate register now holds state 0 while the axis does not run;
* a read of STATUS or CTRL, and a status packet, could show an axis tripped and still enabled for one cycle. AXIS_EN is now masked by the fault in every read;
* a whole-byte packet of 16 bytes or more with a bad CRC was counted as a format error. The receiver now keeps the packet's nibble parity apart from its count;
* an hrst_n that fell on the edge of a command push could advance the command FIFO's write pointer over a torn entry. The receiver and the FIFO's write side now take a synchronously asserted host reset (`u_core.u_reset_link`).

Each repair has a test in the testbench that fails on the RTL before it (the zero-delay test of the last one passes on both, as `runs/bench_repairs.rst` explains). Release 1.1's layout has all five faults; no ECO of it was made.

full_16 is `make signoff` from a clean checkout of `178a669` with an empty build folder, moved to `eb97314` (a change of the ECO stage only) while it routed. Synthesis gave 72,546 cells, placement -0.04 ns, the clock tree -0.63 ns, global route -0.82 ns (overflow 0), and detailed routing took 43 minutes with no violations. The ECO stage's three rounds ended at -0.055 ns on four endpoints, and the sign-off command failed that layout on slack alone (28 passed). Three more rounds, each resumed from the round before with a step added to the ECO stage (loads moved past buffer chains, a wider repair margin, and the measured misses' small buffers sized up; commit `dda5bfe`), ended at setup 0.096 ns and hold 0.023 ns with no other miss. `make signoff` at `dda5bfe` then went on from that database to GDS with seal ring and fill, the hand-off views and `SIGNOFF PASS foggia: 29 passed` (setup 0.096 ns, hold 0.023 ns, workload power 24.01 mW at typical against release 1.1's 52.03 mW, DRC and LVS clean). The project's checks that it runs afterwards passed: scan flush, four-state reset, clock insertion and skew (clk 3.076 ns and 0.578 ns at slow, 1.947 and 0.390 ns typical, 1.312 and 0.284 ns fast), and supply drop and current density (1.27 mV on VDD, 0.106%, and 1.35 mV on VSS, 0.113%).

A clean `make signoff` of `dda5bfe` would run the ECO stage's new steps from its first round and has not been run (`signoff/pending`, clean-run-dda5bfe). The release run (`make release`) and the views' read-back have not been run on full_16.

Release 1.1 stays the release and is rebuilt by `make signoff` from a clean checkout of commit `c6b4f97`.

Open and weak points (also in `signoff/pending` and doc/integration.rst, Open items):

* Margins of release 1.1 are thin: setup at slow in func 0.8 ps, hold at fast 22 ps. Its ECO stage stopped at the first clean measurement and built no margin beyond zero; from `a80b1b0` the stage repairs setup to 0.01 ns.
* The ECO stage of full_14 ran in two sessions (two rounds, then the third resumed from round 2's database). The clean run of `0d46b85` ran the three rounds in one session and ended 0.74 ps short of setup in sign-off; the margin of `a80b1b0` is the fix, not yet run.
* Run time: on full_16 `make signoff` took 2 minutes for synthesis, 4 for placement, 18 for the clock tree with its repair, 9 for global route, 43 for detailed routing and 37 for the ECO stage's three rounds (rounds 4 to 6, resumed, 16, 12 and 23), a few minutes for the final database, GDS and views, and about 65 for the sign-off command, which fits in one session. The clean run of `0d46b85` (release 1.1's sources) had taken 90 minutes for the clock tree, 191 for routing and 159 for the ECO stage.
* Function: the rows of `signoff/pending` on the bench (three mutant survivors that show at no pad, five weaknesses of the checks that the repair tests left, and the bench's run time).

| Target | Required | Measured on full_14 (release 1.1) | Run |
|---|---|---|---|
| clk setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | WNS >= 0 | 0.0008 ns (func); typ 3.695, fast 5.783 ns; shift 5.536 / 7.217 / 8.179 ns | signoff slack, full_14 |
| hold at every corner, 0.05 ns uncertainty | >= 0 | least 0.022 ns (shift and func, fast, capture_ram1 A_DIN[31]); output hold of htx_data[2] 0.023 ns | signoff slack, full_14 |
| recovery and removal | >= 0 | recovery 6.065 ns, removal 1.242 ns at slow (func) | make reports, full_14 |
| scan shift mode at 25 MHz | met | setup, recovery and hold met; scan flush passes on four chains | signoff, scripts/scan_flush.sh, full_14 |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | clk 2.953 / 0.570 ns at slow, 1.931 / 0.401 ns typ, 1.344 / 0.290 ns fast; hclk 1.362 / 0.191 ns at slow | scripts/clock_tree.sh on the sign-off parasitics, full_14 |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench and signoff goals, full_14 |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench and signoff goals, full_14 |
| utilization at the floorplan | 52% | 51.9% | floorplan of the frozen RTL |
| global route overflow | 0 | 0 | full_14 |
| detailed route, antennas, DRC, LVS | clean | 0 violations, 0 antenna nets, DRC clean (916 markers inside the kit's black boxes not counted), LVS clean | signoff routing, antenna, drc, lvs, full_14 |
| slew, capacitance, fanout | no miss | sign-off: 0 pins over in either mode at any corner; OpenSTA's ranked list: no pin over, the nearest `u_core.u_capture_ram3.u_sram/A_DOUT[24]` at 63.6 of 64 fF at slow | signoff electrical; make reports, full_14 |
| static IR drop at 1.25 x peak power | <= 2% per rail | 0.264% (VDD), 0.252% (VSS) at 1.25 times 52.03 mW | scripts/power_grid.py, make reports, full_14 |
| current density | < 70% of the LEF DC limit | met everywhere; largest share of the ring, straps, vias and pad connections 10.8% (a TopVia2 cut of a VSS pad strap); Metal1 rails 28.3%, cell pins 70.6% (an estimate at the minimum width) | scripts/power_grid.py, make reports, full_14 |
| power of the workload | (report) | 52.03 mW at typical | signoff power, full_14 |
| cell count (plan) | about 31,000 | 76,663 logic cells, LANES = 5; the specification gives the count by unit | synthesis of the frozen RTL |

Measured on full_14, `make signoff` took 1.4 minutes for synthesis, 7 for placement, 48 for the clock tree, 6 for global route, 80 for detailed routing, 51 for the ECO stage's two rounds (and 21 for the third, resumed), about 6 for the final database, GDS and views, and 62 for the sign-off command: about 4.8 hours in all, without the sign-off run of the two-round layout.

## Verification status

| Check (sign-off command) | Result on full_14 (make signoff and release run) |
|---|---|
| lock, design, size, goals, record | pass |
| bench (12 runs on the RTL) | pass |
| coverage | pass: lines 99.8%, branches 98.0% |
| mutants | pass: 96.7% and 95.0% in control logic; the survivors show at no pad, as `signoff/pending` explains |
| gatesim | pass: all twelve runs on the synthesized and the final netlist |
| equiv, rtl, structure, crossings | pass (compared with scan_en and test_mode at 0) |
| placement, macros, grid, corners | pass |
| sdc, constrained, exceptions, clocks | pass |
| slack, electrical, parasitics | pass |
| routing, antenna, drc, lvs | pass |
| power, ir | pass |

The project's own checks on full_14: scan flush, four-state reset simulation, clock insertion and skew, supply drop and current density, the floorplan check in CI, and the read-back of the hand-off views all pass (doc/verification.rst).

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
| `make signoff` | every stage from synthesis to the GDS and the hand-off views, then `signoff run signoff/foggia.toml --record` and the project's checks (scan flush, four-state reset, clock insertion and skew, supply drop and current density); about five hours, as measured on full_14 and full_13 (see Status for how full_14's ECO stage ran); `ECO_RESUME=N` runs the ECO stage on from round N's database |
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
