# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_routed.png" width="360" alt="routed foggia">

The picture is the routed and filled layout that the first whole sign-off run judged (layout `routed_fill_1`, flow scripts of commit `e4e57e6`, see below). The placed design of the frozen RTL is in `runs/foggia_placed.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit `c952505` with the outline: a die of 2,526 x 2,526 um (6,380,676 um2) around a core of 1,824.00 x 1,825.74 um, which the core at 52% sets, not the pads.

A routed, filled GDS with seal ring has been through the whole `signoff run signoff/foggia.toml` in both modes (`func`, `shift`) at the three corners with extracted parasitics, DRC and LVS, power and IR on the workload (`runs/first_signoff.rst`, record in `runs/signoff.csv`). The layout judged, `routed_fill_1`, is the detailed route's checkpoint of the frozen RTL (zero router violations) with fill cells placed, built with the flow scripts of commit `e4e57e6`; its final database and GDS come from `flow/final.tcl` with `FINAL_SOURCE=6_2_route` after the fill, in a folder of its own. It has neither the antenna repair nor the ECO round: the routing stage's second route, after the diodes, ended later (zero violations, 27 nets still over the antenna ratio, against 391 before), and the ECO round has not run. The run itself read the constraints, final stage and configuration of commit `219beab`, which differ from those that built the layout in three ways that the first runs called for: port budgets count from each clock's edge at its pad (the sign-off `sdc` check), the final stage renames the clock-tree nets that shared a buffer's name (Verilog can't hold both), and signoff/foggia.toml names the layout's folder as a variable.

Closed in that run: placement, macros, grid, routing (technology rules, no open or short), corners, parasitics, sdc, constrained, exceptions, equivalence, rtl, structure, crossings, size, gatesim on the final netlist, power and IR, LVS, bench, coverage and mutants; and the project's scan flush, four-state reset and supply checks. Open: timing (setup -5.13 ns, recovery -1.60 ns, hold -0.23 ns), slew and capacitance (929 and 340 pins at slow, the worst on the wires into and out of the coefficient channels), clock-pin slew at two hclk registers, antennas, DRC (Metal2 global density, fill coverage windows, TopMetal2 slots), and the project's clock-tree check (insertion 3.62 ns, skew 1.01 ns at slow). `signoff/pending` lists each with its figure. What limits the layout is the coefficient block: its channels' registers are clocked about 1 ns after the rest, and the wires that leave the channels are long enough, once routed, to break the slew and capacitance limits and the predictor's setup. Next: the ECO round on the routed database (repair on extracted wires), the channel taps fed from the upper tree, the GDS stage's Metal2 fill and slots in the wide TopMetal2 straps, and the layout rebuilt with the pin-timed constraints.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | WNS >= 0 | -5.13 ns, 1,591 of 20,996 endpoints, TNS -1,033 ns (func); recovery -1.60 ns, 436 endpoints (reset tree) | signoff, routed_fill_1 (scripts `e4e57e6`) |
| hold at every corner, 0.05 ns uncertainty | >= 0 | -0.116 ns at slow (one coefficient SRAM data pin), -0.090 ns at fast (4 endpoints); -0.034 ns at two htx_data outputs at fast; -0.228 ns in shift mode (a scan input from hrx_data[3]) | signoff, routed_fill_1 |
| scan shift mode at 25 MHz | met | setup met; hold as above; recovery -1.18 ns at slow | signoff, routed_fill_1 |
| setup and hold at global route, before detailed routing | >= 0 | -0.72 ns (TNS -50 ns) / 0.00 ns, after repair on the global route's wires | grt_10 (commit `e4e57e6`) |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | clk 3.62 / 1.01 ns at slow, 2.45 / 0.78 ns at typical, 1.76 / 0.63 ns at fast; hclk 1.86 / 0.55 ns at slow. The coefficient channels' registers are clocked last | scripts/clock_tree.sh, routed_fill_1 with the sign-off run's parasitics |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench, worst over every run (commit `6b32752`) |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench, worst over every run |
| utilization at the floorplan | 52% | 51.9% (core 1,824.00 x 1,825.74 um, die 2,526 um) | floorplan of the frozen RTL |
| signals on Metal1 to Metal5, grid on TopMetal1/2 | met | flow settings; Metal2 to Metal5 for signals and clocks | scripts/check_floorplan.tcl |
| global route overflow | 0 | 0, no extra iteration (coefficient channels 150 um) | grt_7, grt_10 |
| detailed route | no violation | 0 router violations in 59 min at 12 threads; the routing check passes | full_drt_7, signoff routing |
| antennas | none | 391 nets over the ratio on routed_fill_1 (no repair); 27 after the routing stage's repair | signoff antenna, full_drt_7 |
| static IR drop at 1.25 x peak power | <= 2% per rail | 0.346% (VDD) and 0.299% (VSS) at 1.25 times the workload's 54.5 mW (signoff ir at the workload itself: 0.28% and 0.24%) | scripts/power_grid.py and signoff ir, routed_fill_1 |
| current density | < 70% of the LEF DC limit | worst 0.450 mA/um against 0.700 mA/um (70% of the limit) on a Metal1 cell-pin segment judged at the minimum width; ring, straps, vias and pad connections at most 15% of it | scripts/power_grid.py on the sign-off run of routed_fill_1 |
| cell count (plan) | about 31,000 | 76,663 logic cells, LANES = 5; the plan is corrected in the specification | synthesis of the frozen RTL |

## Verification status

| Check (sign-off command) | Result |
|---|---|
| lock, design | pass |
| bench (12 runs on the RTL) | pass |
| coverage of lines and branches | pass: 99.8% of lines, 97.8% of branches |
| mutants | pass: 29 of 30 and 19 of 20 caught; the survivors show at no pad, as `signoff/pending` explains |
| gatesim | pass: all twelve runs on the synthesized and the final netlist, from three random starts and from all ones |
| equiv, structure, crossings, size | pass on the final netlist of routed_fill_1 |
| rtl | pass on the final netlist; 25 of 31,715 compare points rest on 20,000 random cycles rather than a proof |
| placement, macros, grid, routing, corners, parasitics | pass on routed_fill_1 |
| sdc, constrained, exceptions | pass |
| slack, electrical, clocks | open (see the targets above and `signoff/pending`) |
| antenna | open: 391 nets on routed_fill_1 |
| power, ir | pass |
| drc | fail: the main rules pass; Metal2 global density 31.0% (at least 35%), 18 windows under 25% fill coverage on Metal2 to Metal5, 4 TopMetal2 shapes without slits (the 916 markers of the pads' recommended exit length lie inside the kit's black boxes and are not counted); see `signoff/pending` |
| lvs | pass (SRAMs, pads and pad fillers as black boxes) |

The project's own checks on routed_fill_1: the scan flush through all four chains passes (169 s); the four-state reset simulation of the final netlist passes; the clock insertion and skew check fails at every corner (figures above); the supply drop and current-density check passes (figures above).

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
| `make signoff` | every stage from synthesis to the GDS and the timing views, then `signoff run signoff/foggia.toml` and the project's checks (scan flush, four-state reset, clock insertion and skew, supply drop and current density); several hours. Not yet run end to end: the ECO stage has not run on a routed database, and the layout of the first sign-off was taken from the routing stage's checkpoint |
| `make synth` ... `make route`, `make eco`, `make final`, `make gds`, `make views` | one flow stage each, rebuilt when the content of its inputs changes |
| `make bench`, `make four-state` | the testbench's runs under the sign-off command; the four-state reset simulation of the synthesized netlist |

`build/` is a local folder (or a link to one) and is never committed.

## Open items

See `signoff/pending`, which also lists what the testbench does not cover.
