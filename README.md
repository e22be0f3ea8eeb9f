# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_routed.png" width="360" alt="routed foggia">

The picture is the routed and filled layout `full_13`, which `make signoff` built from a clean checkout with the ECO stage of `861fdb7` (see below). The placed design of the frozen RTL is in `runs/foggia_placed.png`.

## Status

The design is **signed off but not yet released**: full_13 (below) gave `SIGNOFF PASS` from `make signoff`, and the project's checks that make signoff runs after it (scan flush, four-state reset, clock insertion and skew, supply drop and current density) passed. The release run is still to come. The RTL was frozen at commit `c952505` with the outline: a die of 2,526 x 2,526 um (6,380,676 um2, now a locked goal) around a core of 1,824.00 x 1,825.74 um, which the core at 52% sets, not the pads. The coefficient SRAMs stand in two rows along the north and south core edges with their pin edges facing the logic, and the capture SRAMs in one column on the east edge (`runs/floorplan_trial.rst`).

The figures below come from `full_11`: placement and clock tree with the scripts of commit `0b71c85`, the global-route stage of `43eb180`, detailed routing, the ECO round of `b1de5e8`, then `make signoff` from the final stage on in a checkout of `b1de5e8` (`runs/full11_signoff.rst`). The sign-off command ran about 5,700 s and ended `SIGNOFF FAIL`, 22 checks passed; routing, DRC, LVS and parasitics failed only on `signoff/pending` rows that described the previous layout, and those rows are gone. Closed on this layout: hold in every mode and corner, capacitance and fanout, antennas, routing, DRC (Metal2 density, the fill windows and the TopMetal2 grid of the pad straps included), LVS, parasitics, the grid, IR drop, the bench, coverage, mutants, gate-level simulation, equivalence and crossings, and among the project's checks the scan flush, the four-state reset simulation and the supply drop and current density. Open:

* Setup at slow in func: -0.698 ns at 634 endpoints, 630 of them in the estimator's one-cycle loops of about 45 gate levels (state decode, register-file write, normalization compare) and 4 in the predictor's rotator inputs (worst -0.359 ns). Three attempts (calibrated parasitics at global route, sizing on extracted wires in the ECO stage, buffering of weak gates at global route) took the routed layout from -5.13 ns on the first routed layout to -1.118 ns on full_10 and -0.698 ns here. What limits it now is room: the clock tree fills the estimator's region to 95-111% of its area, and legalization moved the ECO round's resized cells up to 108 um away, so the round gained 48 ps.
* Slew at slow: 9 pins on four 600 um two-pin wires in the estimator, worst 2.606 ns against 2.507 ns.
* Clock skew at slow: 0.642 ns against 0.6 ns, between u_coef_ram2's SRAM clock pin, aimed 0.3 ns early for the hold of its inputs, and a register of the same SRAM. Insertion is 3.085 ns against 3.5 ns.

The reports at peak load and the hand-off views were made from full_11, and the views were read back to sign-off's slacks (`runs/reports_excerpt.rst`, `runs/handoff_views.rst`). No release has been made, because setup, slew and skew are open.

The next layout, `full_12`, carries the fixes of these three misses. Placement aims at a density of 0.55 instead of 0.65 (commit `bd363dd`); the global-route stage sizes small fanout buffers on failing paths and sizes once more after its incremental route (commit `963b987`; -0.71 ns, TNS -35 ns on full_11's clock-tree database against -0.80 ns, TNS -219 ns); the ECO stage lets neighbours within 20 um of a resized cell move aside, repairs slew with a 10% margin and aims no SRAM clock pin more than 0.5 ns before the latest register (commits `21caa5f`, `b03b74d`, `fe7d9da`). full_12 reached -0.76 ns (TNS -86 ns) at global route, and its detailed route, extracted as sign-off extracts it before any ECO round, reads setup -0.158 ns against -0.746 ns on full_11 at the same point, with hold -0.415 ns, 8 slew and 8 capacitance misses and 3 antenna nets for the ECO round.

`full_13` is `make signoff` from a clean checkout with an empty build folder, started at commit `955f255`; the checkout was moved to later commits before the ECO stage, whose script alone changed among the flow's inputs. It repeated full_12 exactly through detailed routing (the same figures at placement, clock tree, global route and after routing). The ECO stage then ran three times on that routed database (`runs/eco_stage.rst`):

| ECO stage | Round 1 measured as sign-off measures | What stopped it |
|---|---|---|
| `6d34c9a` | setup -0.632 ns (311 endpoints), hold 0.007 ns, 1 slew pin, capacitance, antennas and routing met | repair_design buffered 30 nets that are over the fanout limit only by their antenna diodes, which sign-off does not count; stopped in round 2 |
| `f8897c0` (diode nets held, pad slew buffered) | setup -0.264 ns (41 endpoints), hold 0.019 ns, slew, capacitance, antennas and routing met | round 2's route stalled on 4 violations in the estimator that routes of their own 3 nets did not clear; stopped |
| `861fdb7` (a stalled route frees the nets around its violations; registers with slack onward get a later clock within the skew limit) | setup -0.098 ns, hold 0.030 ns, slew, capacitance, antennas and routing met (42 of 49 setup misses given a later clock) | ended clean after round 2: setup 0.001 ns, hold 0.030 ns (func and shift, slow and fast), slew, capacitance, antennas and routing met |

37 of the 41 setup misses after the second stage's first round are the estimator's `scaled` registers, each with 5.2 ns or more of slack onward, so the third stage delays their clock pins within the skew limit; a timing session on that round's database took setup from -0.264 ns to -0.173 ns with that step alone. With the second round (7 more registers given a later clock, 103 nets changed, 17 minutes) the stage ended clean in its own measurement, which extracts and times each mode and corner as sign-off does, so the `signoff/pending` rows for setup, slew and the ECO stage were taken out before the sign-off command ran on full_13. The typical corner is not part of that measurement. No whole sign-off verdict exists for full_13 yet: `make signoff` had built the final database, the GDS and the hand-off views, and its `signoff run` was running when these figures were written. That run ended `SIGNOFF PASS foggia: 29 passed` (DRC 4,352 s; not applicable: frozen, rebuilt, levels, faults, record). Before it ended it had passed every check it had finished (lock, design, placement, bench, size, antenna, structure, grid, parasitics, electrical, corners, slack, crossings, macros, equiv, constrained, clocks, sdc, exceptions, coverage, routing, power, mutants, ir, rtl, gatesim and lvs), and DRC was still running; the verdict and the supply drop and current-density check, which reads the run's report, come when it ends. A sign-off run of its own with `--only design,parasitics,slack,electrical,clocks` on the same final database passed all five: setup 0.0014 ns and hold 0.030 ns over every mode and corner, slew, capacitance and fanout met. On its parasitics, `scripts/clock_tree.sh` passes (clk insertion 2.952 ns and skew 0.570 ns at slow, 1.929 / 0.401 ns at typical, 1.342 / 0.290 ns at fast; hclk 1.365 / 0.191 ns at slow), and the scan flush and the four-state reset simulation pass on the final database. Measured on full_13, `make signoff` took 1.3 minutes for synthesis, 6 minutes for placement, 56 for the clock tree, 7 for global route and 93 for detailed routing; an ECO round takes 35 to 80 minutes at twelve threads, and the sign-off command took about 95 minutes on full_11. Every stage leaves a checkpoint, and `make` resumes from the first stage whose inputs changed.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | WNS >= 0 | -0.698 ns, 634 of 20,876 endpoints, 185.3 ns in all (func); every other mode and corner met; recovery met | signoff, full_11 (ECO of `b1de5e8`) |
| hold at every corner, 0.05 ns uncertainty | >= 0 | met in func and shift at slow, typical and fast; least 0.005 ns (func, fast) | signoff, full_11 |
| scan shift mode at 25 MHz | met | setup, recovery and hold met | signoff, full_11 |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | clk 3.085 / 0.642 ns at slow, 2.006 / 0.453 ns at typical, 1.397 / 0.340 ns at fast; hclk 1.303 / 0.164 ns at slow. Skew at slow misses by 42 ps | scripts/clock_tree.sh, full_11 with its sign-off parasitics |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench, worst over every run (also in signoff, full_11) |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench, worst over every run (also in signoff, full_11) |
| utilization at the floorplan | 52% | 51.9% (core 1,824.00 x 1,825.74 um, die 2,526 um) | floorplan of the frozen RTL |
| signals on Metal1 to Metal5, grid on TopMetal1/2 | met | flow settings; Metal2 to Metal5 for signals and clocks | scripts/check_floorplan.tcl |
| global route overflow | 0 | 0 | full_11; also full_12 |
| detailed route | no violation | router: 0 (ECO round 140 min); sign-off's routing check met | signoff routing, full_11 |
| slew, capacitance, fanout | no miss | slew: 9 pins over at slow (worst 2.606 ns against 2.507 ns); capacitance and fanout met | signoff electrical, full_11 |
| antennas | none | met | signoff antenna, full_11 |
| DRC | clean | met | signoff drc, full_11 |
| LVS | clean | met (SRAMs, pads and pad fillers as black boxes) | signoff lvs, full_11 |
| static IR drop at 1.25 x peak power | <= 2% per rail | 0.278% (VDD) and 0.296% (VSS) at 1.25 times the workload's 52.9 mW (signoff ir at the workload itself: 0.236%) | scripts/power_grid.py and signoff ir, full_11 |
| current density | < 70% of the LEF DC limit | met on every ring segment, strap, via and pad connection | scripts/power_grid.py, full_11 |
| cell count (plan) | about 31,000 | 76,663 logic cells, LANES = 5; the specification gives the count by unit | synthesis of the frozen RTL; scripts/cell_count.tcl |

## Verification status

| Check (sign-off command) | Result on full_11 |
|---|---|
| lock, design, size | pass |
| bench (12 runs on the RTL) | pass |
| coverage of lines and branches | pass |
| mutants | pass; the survivors show at no pad, as `signoff/pending` explains |
| gatesim | pass: all twelve runs on the synthesized and the final netlist |
| equiv, structure, crossings | pass on the final netlist (compared with scan_en and test_mode at 0) |
| rtl | pass on the final netlist |
| placement, macros, grid, corners, goals | pass |
| sdc, constrained, exceptions, clocks | pass |
| slack | open: setup at slow in func; every other mode and corner and every hold check met |
| electrical | fail: 9 slew pins at slow |
| antenna, power, ir | pass |
| routing, drc, lvs, parasitics | pass (failed only on their stale rows in `signoff/pending`, removed since) |

Since full_11, five phases were added to existing runs of the testbench: an axis held below the excitation floor for 12 samples, packets with an odd number of nibbles, CAPTURE_a written with ARM = 0, the overrun count driven to 255, and rst_n in the middle of a coefficient publication. Each was seen to fail on a bad input in `tests/cases/`. With them, `signoff run --only lock,design,bench,coverage,mutants` passes (commit `7337516`), and gatesim passes all twelve runs on the synthesized netlist; the final netlist's runs come with full_13's sign-off. The rest of CI was run on full_13's placed database: the early sign-off, the floorplan check and the four-state reset simulation pass.

The project's own checks on full_11: the scan flush (four chains, 6,296 shift cycles), the four-state reset simulation, and the supply drop and current-density check pass; the clock insertion and skew check fails on skew at slow. The floorplan check passes on the rows layout and fails on the channel one (`runs/check_floorplan_bad_input.rst`).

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
| `make bench`, `make four-state` | the testbench's runs under the sign-off command; the four-state reset simulation of the synthesized netlist |

`build/` is a local folder (or a link to one) and is never committed.

## Open items

See `signoff/pending`, which also lists what the testbench does not cover.
