# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_routed.png" width="360" alt="routed foggia">

The picture is the routed and filled layout `full_13`, release 1.0, which `make signoff` built from a clean checkout with the ECO stage of `861fdb7` (see below). The placed design of the frozen RTL is in `runs/foggia_placed.png`.

## Status

**Release 1.0 is full_13, signed off.** `make signoff` from a clean checkout with an empty build folder built it end to end (synthesis to GDS with seal ring and fill, ECO stage of `861fdb7` included) and gave `SIGNOFF PASS foggia: 29 passed`; the project's checks that it runs afterwards (scan flush, four-state reset, clock insertion and skew, supply drop and current density) passed. The release run `signoff run signoff/foggia.toml --release` (commit `6387b7b`, 2,204 s) on the same build gave `SIGNOFF PASS foggia: 30 passed`, with the figures equal to the record in `runs/signoff.csv` and `"release": true` in its report. The hand-off views were rebuilt at commit `40bbbf2` and `make views-check` passed nine of nine; `make reports` passed (commit `6387b7b`). Run records: `runs/full13_signoff.rst`, `runs/reports_excerpt.rst`, `runs/handoff_views.rst`, `runs/clock_budget.rst`, `runs/eco_stage.rst`.

The RTL was frozen at commit `c952505` with the outline: a die of 2,526 x 2,526 um (6,380,676 um2, a locked goal) around a core of 1,824.00 x 1,825.74 um. The coefficient SRAMs stand in two rows along the north and south core edges with their pin edges facing the logic, and the capture SRAMs in one column on the east edge (`runs/floorplan_trial.rst`).

Open and weak points (also in `signoff/pending` and doc/integration.rst, Open items):

* Two SRAM data outputs exceed their Liberty capacitance limit of 64 fF at slow by 0.86 fF (`u_core.u_coef_ram1.u_sram/A_DOUT[63]`) and 0.06 fF (`u_core.u_capture_ram1.u_sram/A_DOUT[18]`) in OpenSTA's ranked limit list, which its violators' list, the ECO stage and the reports did not count. The sign-off command's electrical check passed with 0 pins over. Since commit `c79a07c` the ECO stage and `make reports` count such pins; a rerun of the ECO stage with that change was started and stopped at the end of the session, so no layout carries the fix yet.
* Margins are thin: setup at slow in func 1.4 ps, hold at fast 30 ps (the ECO stage stops at the first clean measurement).
* Function: the four rows of `signoff/pending` (three mutant survivors that show at no pad, and the bench's run time).

| Target | Required | Measured on full_13 | Run |
|---|---|---|---|
| clk setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | WNS >= 0 | 0.0014 ns (func); typ 3.688, fast 5.778 ns; shift 5.537 / 7.217 / 8.179 ns | signoff slack, full_13 (also release run) |
| hold at every corner, 0.05 ns uncertainty | >= 0 | least 0.030 ns (func, fast, output hold of htx_data[2]); shift least 0.032 ns | signoff slack, full_13 |
| recovery and removal | >= 0 | recovery 6.062 ns, removal 1.242 ns at slow (func) | make reports, full_13 |
| scan shift mode at 25 MHz | met | setup, recovery and hold met; scan flush passes on four chains | signoff, scripts/scan_flush.sh, full_13 |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | clk 2.952 / 0.570 ns at slow, 1.929 / 0.401 ns typ, 1.342 / 0.290 ns fast; hclk 1.365 / 0.191 ns at slow | scripts/clock_tree.sh on the sign-off parasitics, full_13 |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench and signoff goals, full_13 |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench and signoff goals, full_13 |
| utilization at the floorplan | 52% | 51.9% | floorplan of the frozen RTL |
| global route overflow | 0 | 0 | full_13 |
| detailed route, antennas, DRC, LVS | clean | 0 violations, 0 antenna nets, DRC clean (916 markers inside the kit's black boxes not counted), LVS clean | signoff routing, antenna, drc, lvs, full_13 |
| slew, capacitance, fanout | no miss | sign-off: 0 pins over in either mode at any corner; OpenSTA's ranked list: 2 SRAM outputs over 64 fF by 0.86 and 0.06 fF at slow (open, above) | signoff electrical; make reports, full_13 |
| static IR drop at 1.25 x peak power | <= 2% per rail | 0.264% (VDD), 0.252% (VSS) at 1.25 times 52.03 mW | scripts/power_grid.py, make reports, full_13 |
| current density | < 70% of the LEF DC limit | met everywhere; largest share 10.8% (a TopVia2 cut of a VSS pad strap) | scripts/power_grid.py, make reports, full_13 |
| power of the workload | (report) | 52.03 mW at typical | signoff power, full_13 |
| cell count (plan) | about 31,000 | 76,663 logic cells, LANES = 5; the specification gives the count by unit | synthesis of the frozen RTL |

Measured on full_13, `make signoff` took 1.3 minutes for synthesis, 6 for placement, 56 for the clock tree, 7 for global route, 93 for detailed routing, 52 for the ECO stage's two rounds, about 15 for the final database, GDS and views, and about 80 for the sign-off command: about 5 hours in all.

## Verification status

| Check (sign-off command) | Result on full_13 (make signoff and release run) |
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

The project's own checks on full_13: scan flush, four-state reset simulation, clock insertion and skew, supply drop and current density, the floorplan check in CI, and the read-back of the hand-off views all pass (doc/verification.rst).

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
| `make signoff` | every stage from synthesis to the GDS and the hand-off views, then `signoff run signoff/foggia.toml --record` and the project's checks (scan flush, four-state reset, clock insertion and skew, supply drop and current density); about seven hours with two ECO rounds, as measured on full_13 and full_11. full_13 runs it from a clean checkout (see Status); full_11 was built by it from the global-route stage on, and judged from the final stage on |
| `make synth` ... `make route`, `make eco`, `make final`, `make gds` | one flow stage each, rebuilt when the content of its inputs changes; `FLOORPLAN=channels` builds the old arrangement of the coefficient SRAMs |
| `make reports` | supply drop per rail at 1.25 times the workload's power with drop maps, current density by element class and the current of each core supply pad, and timing of func and shift at slow, typical and fast, from the final database and the sign-off run (reports.mk); excerpts in `runs/reports_excerpt.rst` |
| `make views`, `make views-check` | the hand-off folder (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, manifest) and its read-back |
| `make release` | `signoff run --release` on the built layout, then the views' read-back |
| `make clock-budget` | the clk insertion of the latest register divided by part of the tree at each corner (a report) |
| `make bench`, `make four-state` | the testbench's runs under the sign-off command; the four-state reset simulation of the synthesized netlist |

`build/` is a local folder (or a link to one) and is never committed.

## Open items

See `signoff/pending`, which also lists what the testbench does not cover.
