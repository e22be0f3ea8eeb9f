# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_placed.png" width="360" alt="placed foggia">

The picture is the placed design (global and detailed placement, no clock tree or routing yet).

## Status

The design is **not signed off**. RTL, testbench, reference model, constraints and the flow through placement exist; the clock tree, routing, GDS and the full sign-off run do not exist yet. Latency and coverage figures are from the sign-off command's bench run on commit `00797d9`; layout figures from the placement of that RTL by the flow of commit `ef8162d` (record in `runs/rebuffer_chains.rst`).

| Target | Required | Measured | Source |
|---|---|---|---|
| clk, setup at slow 1.08 V 125 C with 5% OCV and 0.3 ns uncertainty | WNS >= 0 | -0.00 ns, TNS -0.01 ns (after placement, ideal clocks, placement parasitics) | runs/runs.csv |
| hold at slow and fast, 0.05 ns uncertainty | >= 0 | -0.63 ns at slow, before the clock tree and any hold repair | runs/runs.csv |
| scan shift mode at 25 MHz | met | setup +1.03 ns after placement; hold not yet judged | runs/runs.csv |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | no clock tree yet | |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench, worst over every run |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench, worst over every run |
| utilization at the floorplan | 52% | 52.0% (core 1821.6 x 1822.0 um, die 2522 um) | doc/physical.rst |
| signals on Metal1 to Metal5, grid on TopMetal1/2 | met | flow settings, floorplan check | scripts/check_floorplan.tcl |
| static IR drop at 1.25 x peak power | <= 2% per rail | not measured; grid sized from an estimated 75 mW | runs/pdn_first_sizing.rst |
| current density | < 70% of the LEF DC limit | not measured | |
| cell count (plan) | about 31,000 | 76,129 logic cells, LANES = 5; the plan is corrected in the specification | flow synthesis |

## Verification status

| Check (sign-off command) | Result |
|---|---|
| lock, design | pass |
| bench (12 runs on the RTL) | pass; 67 to 74 s of simulation, over the command's 40 s aim |
| coverage of lines and branches | pass, at least 90% each (commit `00797d9`, eleven runs) |
| mutants | pass: 29 of 30 and 18 of 20 caught; the three survivors show at no pad, as `signoff/pending` explains |
| early constraints on the placed database | pass (`runs/signoff_early.rst`) |
| everything after placement | not run: no clock tree, routing or GDS yet |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `foggia_pkg.sv` holds LANES, formats and the schedule |
| model/ | bit-accurate reference model used by the testbench |
| tb/ | self-checking top-level testbench |
| constraints/ | `func.sdc` and `shift.sdc` and the files they source, by clock and interface |
| flow/ | Yosys and OpenROAD scripts, one per stage, checkpoints in `build/foggia/` |
| signoff/ | sign-off configuration, the specification's limits, `signoff/pending` |
| scripts/ | the project's own checks and the CI steps |
| doc/ | specification, interface, design review, verification, integration notes |
| runs/ | run table, run records, layout picture |

## Tools and commands

The flow needs Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator 5, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`, and the installed sign-off command `signoff`, which is the project's sign-off. Only `SIGNOFF PASS` from it counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it): `signoff run --only lock,design,bench,mutants` beside the flow through placement, then `signoff run --early` on the placed database and the floorplan check; about 17 minutes on 15 cores, ending with a `N passed, N failed` line |
| `make synth`, `make floorplan`, `make pdn`, `make place` | one flow stage each, rebuilt when the content of its inputs changes |
| `make bench` | the testbench's runs under the sign-off command |

`build/` is a local folder (or a link to one) and is never committed.

## Open items

See `signoff/pending`, which also lists what the testbench does not cover.
