# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_placed.png" width="360" alt="placed foggia">

The picture is the placed design of the frozen RTL (commit `581b28c`).

## Status

The design is **not signed off**. The RTL was frozen at commit `c952505` with the outline: a die of 2,526 x 2,526 um (6,380,676 um2) around a core of 1,824.00 x 1,825.74 um, which the core at 52% sets, not the pads. The flow is written through clock tree, global and detailed routing, an ECO round, the final database, the GDS with seal ring and fill, and the timing views. The frozen RTL has been placed, clocked and globally routed, and its first detailed route reached zero router violations in 49 minutes; that stage then stopped in antenna repair, because fill cells left the diodes no room (`runs/detailed_route.rst`). The stage has been corrected, but its second run did not finish in this session, so no GDS of the frozen RTL has been through the sign-off command yet. Figures below name their run; `runs/runs.csv` has the table and `runs/*.rst` the records.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | WNS >= 0 | +0.02 ns after placement (ideal clocks); -0.05 ns, TNS -0.07 ns after the clock tree and its repair (placement parasitics); -6.50 ns, TNS -1,797 ns at global route | full_place_6, full_cts_6, full_grt_6 (commit `581b28c` to `55c3da4`) |
| hold at slow and fast, 0.05 ns uncertainty | >= 0 | -0.03 ns at clk after the tree's hold repair, apart from the host transmit outputs (a two-corner artefact, left to sign-off); -2.81 ns at global route, where the clock to the coefficient channels' registers detours | full_cts_6, full_grt_6 |
| scan shift mode at 25 MHz | met | not judged since placement (+1.03 ns setup then) | |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | 3.19 / 0.45 ns at slow, 2.26 / 0.38 ns at typical, 1.72 / 0.33 ns at fast (clk; hclk 2.04 / 0.31 ns at slow); clock-tree database, placement parasitics, so estimates | scripts/clock_tree.sh on full_cts_6 |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench, worst over every run (commit `6b32752`) |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench, worst over every run |
| utilization at the floorplan | 52% | 51.9% (core 1,824.00 x 1,825.74 um, die 2,526 um) | floorplan of the frozen RTL |
| signals on Metal1 to Metal5, grid on TopMetal1/2 | met | flow settings; Metal2 to Metal5 for signals and clocks | scripts/check_floorplan.tcl |
| global route overflow | 0 | 453 after 50 iterations, all at the coefficient channels' east mouths | full_grt_6 |
| static IR drop at 1.25 x peak power | <= 2% per rail | not yet from the sign-off command; an estimate at typical with placement parasitics, on the placement of commit `25b7716`, gave 0.16% (VDD) and 0.30% (VSS) at 1.25 x 16.8 mW | power_estimate_1 in runs/runs.csv |
| current density | < 70% of the LEF DC limit | same estimate: the Metal1 rails use 13% of that margin, the ring beside a pad 4% | power_estimate_1 |
| cell count (plan) | about 31,000 | 76,663 logic cells, LANES = 5; the plan is corrected in the specification | synthesis of the frozen RTL |

## Verification status

| Check (sign-off command) | Result |
|---|---|
| lock, design | pass |
| bench (12 runs on the RTL) | pass; 28 to 37 s of simulation in a run of their own, 83 s on a loaded machine (commit `6b32752`) |
| coverage of lines and branches | pass: 99.8% of lines, 97.8% of branches |
| mutants | pass: 29 of 30 and 19 of 20 caught; the survivors show at no pad, as `signoff/pending` explains |
| gatesim | all twelve runs pass on the synthesized and the placed netlist, from three random starts and from all ones (1,201 s at four threads) |
| crossings, structure, equiv, rtl | pass on the placed netlist of the frozen RTL (`runs/netlist_checks.rst`) |
| early constraints on the placed database | pass in CI |
| layout, timing, power, DRC and LVS on the routed layout | not yet run: no routed database of the frozen RTL was kept (see Status) |

The project's own checks: the scan flush through all four chains passes on the placed and clock-tree databases; the four-state reset simulation passes on the synthesized, placed and clock-tree netlists; the clock insertion and skew check passes on the clock-tree database with placement parasitics; the supply check passes on its estimate. None of them has run on a routed database yet.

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
| `make signoff` | every stage from synthesis to the GDS and the timing views, then `signoff run signoff/foggia.toml` and the project's checks (scan flush, four-state reset, clock insertion and skew, supply drop and current density); several hours |
| `make synth` ... `make route`, `make eco`, `make final`, `make gds`, `make views` | one flow stage each, rebuilt when the content of its inputs changes |
| `make bench`, `make four-state` | the testbench's runs under the sign-off command; the four-state reset simulation of the synthesized netlist |

`build/` is a local folder (or a link to one) and is never committed.

## Open items

See `signoff/pending`, which also lists what the testbench does not cover.
