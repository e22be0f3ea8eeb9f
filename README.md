# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_routed.png" width="360" alt="routed foggia">

The picture is the routed and filled layout `rows_r1`, the rows floorplan's trial that the last whole sign-off run judged (see below). The placed design of the frozen RTL is in `runs/foggia_placed.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit `c952505` with the outline: a die of 2,526 x 2,526 um (6,380,676 um2, now a locked goal) around a core of 1,824.00 x 1,825.74 um, which the core at 52% sets, not the pads.

The coefficient SRAMs now stand in two rows along the north and south core edges with their pin edges facing the logic, and the capture SRAMs in one column on the east edge. Both this arrangement and the facing-pair channels of the first routed layout were taken through the same flow to detailed routing and extracted as sign-off extracts; the rows won on every figure that decides (`runs/floorplan_trial.rst`): setup -0.89 against -2.04 ns at slow, 6 against 118 slew misses, clock skew 0.59 against 1.16 ns. Two flow faults found on the way caused most of the first layout's -5.13 ns: the platform's wire parasitics (Metal5 capacitance 2.7 times low; `runs/grt_correlation.rst`) and clocks left ideal in every stage after the tree since the pin-timed constraints. Both are fixed.

The last whole `signoff run signoff/foggia.toml` judged `rows_r1`, the rows trial routed to the end by the routing stage, with no ECO round (`runs/rows_signoff.rst`, 5,081 s): `SIGNOFF FAIL`, 23 checks passed. Closed there: placement, macros, grid, routing, corners, parasitics, sdc, constrained, exceptions, equiv, rtl, structure, crossings, size, gatesim, power and IR, LVS, bench, coverage, mutants, goals and the clock-pin slew. Open: setup (-0.907 ns, the estimator's state decode), hold (-0.153 ns at fast on predictor scan inputs, -0.044 ns at `htx_data[2]`, -0.172 ns in shift), 7 slew and 8 capacitance pins, 25 clock buffers over the fanout limit, 19 antenna nets, and one DRC rule (the TopMetal2 pad-strap fingers off the 5 nm grid). The lock, clocks and record failures of that run were stale files, fixed since. The project's clock check fails on it (skew 0.786 ns at slow).

Fixed in the flow since that layout: the pad-strap grid, the fanout guard of the clock lift, per-corner wire capacitance, a designed reset tree (`runs/reset_tree.rst`), repair at global route without rebuffer chains, antenna diodes at global route, metal fill from the density rules (`runs/metal_fill.rst`), hand-off views with a read-back (`runs/handoff_views.rst`), and a sizing pass after the clock-tree stage's legalization, which had spread the repairs' stacked buffers and cost 1.2 ns of setup (`runs/cts_legalization.rst`).

The ECO stage (`flow/eco.tcl`, `runs/eco_stage.rst`) now completes its rounds. On the rows trial one round routed 789 changed nets clean in 44 minutes and closed hold, capacitance and antennas there, but left setup worse than it found it (-1.244 against -0.907 ns). The stage has since been changed where that round showed faults: hold is taken from sign-off's own measurement instead of the repair session's two-corner view, weak gates on failing paths get a buffer (sizing cannot help the kit's a22oi, nand3b and o21ai, which have one size), clock branches are balanced on the extracted wires, and setup sizing has no iteration cap. A stronger global-route layer derating was tried for the detailed router's sake and dropped, because its detours cost 4.3 ns of setup (`runs/route_layers.rst`). Figures below name their run; the repository's scripts are those of this commit.

The flow's own layout of these stages, `full_10` (placement to detailed routing with the scripts of commit `0b71c85`; the detailed route and its antenna reroute took 170 minutes at 12 threads), was measured as sign-off measures it, by the ECO stage's extraction and four check sessions, which gave sign-off's own figures on rows_r1. Before any ECO round it reads setup -1.153 ns at slow (702 endpoints, the estimator's state decode again), hold -0.501 ns in shift at slow (9 endpoints, decimator sample registers behind `mod_data` and a receive-buffer scan input) and -0.010 ns at `htx_data[2]` at fast, 25 slew and 7 capacitance pins, and 13 antenna nets. Its clock tree meets insertion at every corner and skew at typical and fast, and misses skew at slow by 34 ps (table below). The ECO round on it (the stage as committed in `e1e05d2`, without the clock-branch step) changed 530 nets, among them 76 new buffers on weak drivers, and its detailed route stayed at about 250 violations through ten passes, so it was stopped (`runs/eco_stage.rst`). The sign-off command has not judged `full_10`.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | WNS >= 0 | -0.907 ns, 476 of 20,876 endpoints, TNS -151 ns (func), the estimator's state decode; recovery met. full_10 before ECO: -1.153 ns, 702 endpoints | signoff, rows_r1 (commit `f676cbd` working tree); full_10 by the ECO stage's checks (commit `e1e05d2`) |
| hold at every corner, 0.05 ns uncertainty | >= 0 | rows_r1: -0.079 / -0.133 / -0.153 ns at slow / typical / fast (predictor scan inputs); -0.044 ns at the htx_data[2] output at fast; -0.172 ns in shift at slow (mod_data[6]). full_10 before ECO: -0.501 ns in shift at slow (decimator sample registers), -0.010 ns at htx_data[2] at fast, func met | signoff, rows_r1; full_10 by the ECO stage's checks |
| scan shift mode at 25 MHz | met | setup and recovery met; hold as above | signoff, rows_r1 |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | full_10: clk 3.228 / 0.634 ns at slow, 2.126 / 0.437 ns at typical, 1.492 / 0.319 ns at fast; hclk 1.357 / 0.171 ns at slow. rows_r1: clk 3.050 / 0.786 ns at slow | scripts/clock_tree.sh on full_10 with the ECO stage's extraction (typical at unit capacitance); rows_r1 with its sign-off parasitics |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench, worst over every run (commit `6b32752`) |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench, worst over every run |
| utilization at the floorplan | 52% | 51.9% (core 1,824.00 x 1,825.74 um, die 2,526 um) | floorplan of the frozen RTL |
| signals on Metal1 to Metal5, grid on TopMetal1/2 | met | flow settings; Metal2 to Metal5 for signals and clocks | scripts/check_floorplan.tcl |
| global route overflow | 0 | 0 (rows, 7.13 m of wire) | trial_rows_grt |
| detailed route | no violation | 0 router violations on rows_r1 and full_10 (full_10: 22 passes, 120 min at 12 threads) | rows_r1, signoff routing; full_10 route log |
| antennas | none | rows_r1: 19 nets over the ratio (worst 237.75 against 200); full_10 before ECO: 13 nets (the flow's check_antennas) | signoff antenna, rows_r1; ECO stage round 0 |
| DRC | clean | one rule, topmetal2_drw_Offgrid (32 markers), fixed in the flow since | signoff drc, rows_r1 |
| static IR drop at 1.25 x peak power | <= 2% per rail | 0.272% (VDD) and 0.296% (VSS) at 1.25 times the workload's 48.8 mW (signoff ir at the workload itself: 0.24%) | scripts/power_grid.py and signoff ir, rows_r1 |
| current density | < 70% of the LEF DC limit | pass on every ring segment, strap, via and pad connection | scripts/power_grid.py, rows_r1 |
| cell count (plan) | about 31,000 | 76,663 logic cells, LANES = 5; the specification gives the count by unit | synthesis of the frozen RTL; scripts/cell_count.tcl |

## Verification status

| Check (sign-off command) | Result |
|---|---|
| lock, design | design passes; lock failed on rows_r1 on a stale copy of the limits, copied again since |
| bench (12 runs on the RTL) | pass |
| coverage of lines and branches | pass |
| mutants | pass; the survivors show at no pad, as `signoff/pending` explains |
| gatesim | pass: all twelve runs on the synthesized and the final netlist |
| equiv, structure, crossings, size | pass on the final netlist of rows_r1 |
| rtl | pass on the final netlist; 25 of 31,715 compare points rest on 20,000 random cycles rather than a proof |
| placement, macros, grid, routing, corners, parasitics, goals | pass on rows_r1 |
| sdc, constrained, exceptions | pass |
| clocks | pass on rows_r1 (failed only on a stale `signoff/pending` row, removed since) |
| slack, electrical | open (see the targets above and `signoff/pending`) |
| antenna | open: 19 nets on rows_r1 |
| power, ir | pass |
| drc | open: one rule on rows_r1 (pad-strap fingers off grid), fixed in the flow since |
| lvs | pass (SRAMs, pads and pad fillers as black boxes) |

The project's own checks: on rows_r1, the supply drop and current-density check passes and the clock insertion and skew check fails at slow (figures above); the scan flush and the four-state reset simulation last ran on the first routed layout's netlist, where they passed. The floorplan check passes on the rows layout and fails on the channel one (`runs/check_floorplan_bad_input.rst`).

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
| `make signoff` | every stage from synthesis to the GDS and the hand-off views, then `signoff run signoff/foggia.toml --record` and the project's checks (scan flush, four-state reset, clock insertion and skew, supply drop and current density); about seven hours from placement. Not yet run end to end: the run of full_10 stopped in the ECO stage's detailed route |
| `make synth` ... `make route`, `make eco`, `make final`, `make gds` | one flow stage each, rebuilt when the content of its inputs changes; `FLOORPLAN=channels` builds the old arrangement of the coefficient SRAMs |
| `make views`, `make views-check` | the hand-off folder (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, manifest) and its read-back |
| `make bench`, `make four-state` | the testbench's runs under the sign-off command; the four-state reset simulation of the synthesized netlist |

`build/` is a local folder (or a link to one) and is never committed.

## Open items

See `signoff/pending`, which also lists what the testbench does not cover.
