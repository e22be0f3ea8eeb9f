# Foggia-MPC

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives, in IHP SG13G2 at 100 MHz. Every 20 us it decimates the bitstreams of eight sigma-delta modulators into phase currents, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time and a trip latch, and updates each axis's resistance, inductance and flux linkage by ERLS-DCD. It is one flat level, `foggia`, with eight SRAMs in a 74-pad ring and a 4-bit host link.

<img src="runs/foggia_routed.png" width="360" alt="routed foggia">

The picture is the routed and filled layout `full_10`, the first that the flow built on its own from synthesis to GDS and that the sign-off command judged (see below). The placed design of the frozen RTL is in `runs/foggia_placed.png`.

## Status

The design is **not signed off**. The RTL was frozen at commit `c952505` with the outline: a die of 2,526 x 2,526 um (6,380,676 um2, now a locked goal) around a core of 1,824.00 x 1,825.74 um, which the core at 52% sets, not the pads. The coefficient SRAMs stand in two rows along the north and south core edges with their pin edges facing the logic, and the capture SRAMs in one column on the east edge (`runs/floorplan_trial.rst`).

The figures below come from `full_10`: placement to detailed routing with the scripts of commit `0b71c85`, the ECO round of commit `2139f43`, then `make signoff` from the final stage on (`runs/full10_signoff.rst`). The sign-off command ran 4,934 s and ended `SIGNOFF FAIL`, 22 checks passed. Closed on this layout: hold in every mode and corner, slew, capacitance and fanout, antennas, Metal2 density and the fill windows, the TopMetal2 grid of the pad straps, the grid, IR drop, the bench, coverage, mutants, gate-level simulation, equivalence and crossings. Open:

* Setup at slow in func: -1.118 ns at 667 endpoints, all in the estimator's one-cycle loops (state decode, register-file write, normalization compare). The worst path holds an sg13g2_a22oi_1, a gate with no larger size in the kit, that drives its routed wire in 1.25 ns.
* Two opens on the clock trunk (clk_trunk_1_net, clk_trunk_2_net), which the ECO round's detailed route left while it cleared violations in the estimator. They also fail LVS and parasitics, leave three minimum-area markers in DRC, and stop the project's clock check.
* Two Metal2 shorts at the clock pad, where the trunk's double-width rule put a wide wire on the pad's narrow p2c pin.

A copy of full_10 whose two trunk nets and clock pad net were routed again by hand, as the two fixes below do, passes every check of the sign-off command but setup (25 passed; routing, LVS, parasitics and DRC failed only on the rows that describe full_10 itself) (`runs/full10_signoff.rst`). The fixes are in the flow, and no layout of the committed stages has them yet. The global-route stage (commit `43eb180`) buffers weak gates on failing paths and sizes again, routes the antenna diodes' nets incrementally instead of a full second route, and leaves the clock pad's net at the default width: on full_10's clock-tree database it ends at -0.80 ns (TNS -219 ns) against -1.69 ns (TNS -420 ns), and a copy that estimated the parasitics afresh before it chose the weak gates reached -0.78 ns (TNS -92 ns) (`runs/grt_repair.rst`). The ECO stage now finds nets that extraction sees in pieces and routes them again, and fails if one remains (`runs/eco_stage.rst`). The next layout, full_11, has the global-route stage of `43eb180` (-0.80 ns, TNS -219 ns at global route); its detailed route (5 antenna nets left for the ECO stage) is not in these figures. `make signoff` from the global-route stage takes about seven hours: global route 30 minutes, detailed routing two to three hours, the ECO round about 1.75 hours at six threads, final stages 15 minutes and the sign-off command about 80 minutes.

| Target | Required | Measured | Run |
|---|---|---|---|
| clk setup at slow 1.08 V 125 C, 5% OCV, 0.3 ns uncertainty | WNS >= 0 | -1.118 ns, 667 of 20,876 endpoints, 245.9 ns in all (func); every other mode and corner met; recovery met | signoff, full_10 (stages of `0b71c85`, ECO of `2139f43`) |
| hold at every corner, 0.05 ns uncertainty | >= 0 | met in func and shift at slow, typical and fast; least 0.035 ns (shift, fast) | signoff, full_10 |
| scan shift mode at 25 MHz | met | setup, recovery and hold met | signoff, full_10 |
| clock insertion from the pad / skew | <= 3.5 ns / <= 0.6 ns | full_10 after its ECO round, with the trunk nets routed again: clk 3.245 / 0.635 ns at slow, 2.142 / 0.437 ns at typical, 1.507 / 0.319 ns at fast; hclk 1.357 / 0.171 ns at slow. Skew at slow misses by 35 ps, between an SRAM clock pin (early by design, but 0.34 ns beyond its aimed lead) and a register of the same SRAM | scripts/clock_tree.sh with that copy's sign-off parasitics (on full_10 itself the check refuses the open trunk nets) |
| per-axis latency, predictor entry to gate register | <= 44 cycles | 37 cycles | bench, worst over every run (also in signoff, full_10) |
| four-axis latency, strobe to fourth gate register | <= 176 cycles | 110 cycles | bench, worst over every run (also in signoff, full_10) |
| utilization at the floorplan | 52% | 51.9% (core 1,824.00 x 1,825.74 um, die 2,526 um) | floorplan of the frozen RTL |
| signals on Metal1 to Metal5, grid on TopMetal1/2 | met | flow settings; Metal2 to Metal5 for signals and clocks | scripts/check_floorplan.tcl |
| global route overflow | 0 | 0 | full_10; also the stage of `43eb180` on full_10's clock-tree database |
| detailed route | no violation | router: 0 on full_10 (route stage 120 min, ECO round 104 min); sign-off's routing check: 2 opens, 3 minimum-area pieces, 2 shorts | signoff routing, full_10 |
| antennas | none | met | signoff antenna, full_10 |
| DRC | clean | M3.d (2) and M4.d (1) on the open trunk net; every other rule passes | signoff drc, full_10 |
| LVS | clean | 2 opens on the clock trunk | signoff lvs, full_10 |
| static IR drop at 1.25 x peak power | <= 2% per rail | 0.279% (VDD) and 0.296% (VSS) at 1.25 times the workload's 52.9 mW (signoff ir at the workload itself: 0.237%) | scripts/power_grid.py and signoff ir, full_10 |
| current density | < 70% of the LEF DC limit | met on every ring segment, strap, via and pad connection | scripts/power_grid.py, full_10 |
| cell count (plan) | about 31,000 | 76,663 logic cells, LANES = 5; the specification gives the count by unit | synthesis of the frozen RTL; scripts/cell_count.tcl |

## Verification status

| Check (sign-off command) | Result on full_10 |
|---|---|
| lock, design, size | pass |
| bench (12 runs on the RTL) | pass |
| coverage of lines and branches | pass |
| mutants | pass; the survivors show at no pad, as `signoff/pending` explains |
| gatesim | pass: all twelve runs on the synthesized and the final netlist |
| equiv, structure, crossings | pass on the final netlist (compared with scan_en and test_mode at 0) |
| rtl | pass on the final netlist; 25 of 31,715 compare points rest on 20,000 random cycles rather than a proof |
| placement, macros, grid, corners, goals | pass |
| sdc, constrained, exceptions, clocks | pass |
| slack | open: setup at slow in func; every other mode and corner and every hold check met |
| electrical, antenna | pass (failed only on their stale rows in `signoff/pending`, removed since) |
| power, ir | pass |
| routing | fail: 2 trunk opens, 3 minimum-area pieces, 2 shorts at the clock pad |
| lvs | fail: the 2 trunk opens (SRAMs, pads and pad fillers as black boxes) |
| parasitics | fail: the 2 trunk nets partial |
| drc | open: M3.d and M4.d minimum area on the open trunk net |

The project's own checks on full_10: the scan flush (four chains, 6,296 shift cycles), the four-state reset simulation, and the supply drop and current-density check pass; the clock insertion and skew check fails, because it refuses the trunk nets' partial parasitics. The floorplan check passes on the rows layout and fails on the channel one (`runs/check_floorplan_bad_input.rst`).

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
| `make signoff` | every stage from synthesis to the GDS and the hand-off views, then `signoff run signoff/foggia.toml --record` and the project's checks (scan flush, four-state reset, clock insertion and skew, supply drop and current density); about seven hours from the global-route stage. Not yet run end to end from a clean checkout: full_10 was built stage by stage and judged from the final stage on |
| `make synth` ... `make route`, `make eco`, `make final`, `make gds` | one flow stage each, rebuilt when the content of its inputs changes; `FLOORPLAN=channels` builds the old arrangement of the coefficient SRAMs |
| `make views`, `make views-check` | the hand-off folder (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode, manifest) and its read-back |
| `make bench`, `make four-state` | the testbench's runs under the sign-off command; the four-state reset simulation of the synthesized netlist |

`build/` is a local folder (or a link to one) and is never committed.

## Open items

See `signoff/pending`, which also lists what the testbench does not cover.
