Whole sign-off of full_14 and the release run
==============================================

full_14 is ``make signoff`` from a clean checkout of ``3567809`` with an empty build folder, on a
machine that held no earlier build. It is the first layout with the ECO stage of ``c79a07c``, which
counts a pin over its capacitance limit when OpenSTA's ranked limit list shows it violated, and so
buffers the two SRAM data outputs that full_13 left 0.86 fF and 0.06 fF over their 64 fF at slow. The
flow repeated full_13 exactly through detailed routing. Stage times, all at a pinned thread count:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - synthesis
     - 1.4 min
     - 76,663 logic cells (LANES = 5)
   * - placement
     - 7 min
     - setup -0.85 ns, TNS -9.68 ns, hold -0.62 ns (placement estimate)
   * - clock tree and its repair
     - 48 min
     - setup -0.44 ns, TNS -20.45 ns, hold 0.04 ns
   * - global route and its repair
     - 6 min
     - setup -0.76 ns, TNS -86.05 ns, hold 0.04 ns, overflow 0
   * - detailed route
     - 80 min
     - extracted as sign-off extracts it: setup -0.158 ns, hold -0.415 ns, 8 slew and 10 capacitance
       misses, 3 antenna nets
   * - ECO stage of ``3567809``, two rounds (12 threads)
     - 51 min
     - setup -0.001 ns (one endpoint), hold 0.021 ns; slew, capacitance, antennas and routing met
   * - ECO round 3, resumed from round 2 (``da39048``)
     - 21 min
     - setup 0.001 ns, hold 0.022 ns; slew, capacitance, antennas and routing met
   * - final database, GDS with seal ring and fill, hand-off views
     - about 6 min
     - GDS stream 135 s
   * - ``signoff run signoff/foggia.toml -j 12 --record``
     - 62 min
     - ``SIGNOFF PASS``, drc the last check to end, at 3,689 s
   * - project checks (scan flush, four-state reset, clock tree, power grid)
     - about 5 min
     - all pass

Without the sign-off run of the two-round layout, which was stopped, this is about 4.8 hours from an
empty build folder.

The two-round layout
--------------------

The ECO stage of ``3567809`` ran its default of two rounds and stopped with one miss, the path from
``u_core.u_estimator.state[3]`` to ``u_core.u_estimator.scaled[20]`` at -0.001206 ns. ``make signoff``
went on to the sign-off command, which read exactly that figure::

   FAIL  slack        38 of 39 items passed, 142 s
           fail setup/func/slow_1p08V_125C: -0.001206 ns (at least 0), u_core.u_estimator.state[3]$_DFFE_PN0P_/Q to u_core.u_estimator.scaled[20]$_DFFE_PP_/D; 1 of 20868 endpoints miss, by 0.001206 ns in all

Its other 20 checks that finished (electrical among them, with 0 pins over) passed, and the run was
stopped in drc. Commit ``da39048`` makes three rounds the default and lets a stage resume from a
round's database (``ECO_RESUME``). The third round was run from round 2's database of the same build,
the checkout was moved to ``da39048``, and ``make signoff`` there went on from the final database,
since the ECO stage's inputs had the new checksum (runs/eco_stage.rst). A stage of three rounds in
one session has not been run, and its cell names would differ from these, since the resizer numbers
them by a count that starts again in each session.

Verdicts
--------

The sign-off command inside ``make signoff`` (checkout ``da39048``, output build/signoff/foggia; drc ended
last, 3,689 s after the start)::

   SIGNOFF PASS foggia: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures were written to runs/signoff.csv (commit ``c6b4f97``), and the release run
``signoff run signoff/foggia.toml --release -j 12 --out build/signoff/release`` judged the same build
folder again, in a checkout of ``c6b4f97``, in 2,218 s::

   PASS  drc          3 of 3 items passed, 1495 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS foggia: 30 passed; not applicable: frozen, rebuilt, levels, faults

report.json of the release run gives ``"verdict": "PASS"`` and ``"release": true``, with no check
left out. Its figures are the recorded ones (setup 0.000782 ns, hold 0.021824 ns, power 52.032 mW,
wire length 5.7225 m). ``make views-check`` on the hand-off folder then passed nine of nine in 210 s
(runs/handoff_views.rst).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - full_14
     - full_13
   * - setup, func, slow
     - 0.000782 ns: ``u_core.u_estimator.state[3]`` to ``u_core.u_estimator.scaled[3]``
     - 0.0014 ns
   * - setup, func, typ and fast
     - 3.695 ns and 5.783 ns
     - 3.688 ns and 5.778 ns
   * - setup, shift, slow, typ and fast
     - 5.536, 7.217 and 8.179 ns
     - 5.537, 7.217 and 8.179 ns
   * - hold, func, slow, typ and fast
     - 0.104, 0.089 and 0.022 ns (fast: ``u_core.u_capture_ram1.write_data[31]`` to its SRAM's A_DIN[31])
     - 0.102, 0.088 and 0.030 ns
   * - output hold of htx_data[2] at fast
     - 0.023 ns
     - 0.030 ns
   * - hold, shift, slow, typ and fast
     - 0.037, 0.089 and 0.022 ns
     - 0.043, 0.088 and 0.032 ns
   * - slew, capacitance, fanout (sign-off)
     - no pin over in either mode at any corner
     - no pin over
   * - capacitance in OpenSTA's ranked list at slow (``make reports``)
     - no pin over; the nearest is ``u_core.u_capture_ram3.u_sram/A_DOUT[24]``, 63.6 fF of 64 fF
     - two SRAM outputs over, by 0.86 and 0.06 fF
   * - clock slew at typical
     - 120.5 ps at most, against 150 ps
     - 120.5 ps
   * - routing, antennas, DRC, LVS
     - 0 violations, 0 nets, 0 markers (916 inside the kit's black boxes not counted), LVS clean
     - the same
   * - power of the workload (typical)
     - 52.03 mW
     - 52.03 mW
   * - static IR drop at the workload (sign-off)
     - VDD 0.211%, VSS 0.202%
     - VDD 0.212%, VSS 0.202%
   * - static IR drop at 1.25 times the workload (scripts/power_grid.py)
     - VDD 3.17 mV (0.264%), VSS 3.03 mV (0.252%), against 2%
     - VDD 0.264%, VSS 0.252%
   * - clk insertion and skew at slow, typical, fast (scripts/clock_tree.sh)
     - 2.953 / 0.570, 1.931 / 0.401, 1.344 / 0.290 ns; hclk 1.362 / 0.191 ns at slow
     - 2.952 / 0.570, 1.929 / 0.401, 1.342 / 0.290 ns
   * - cell area, wire length (as recorded)
     - 1.59376e6 um2, 5.72252 m
     - 1.59369e6 um2, 5.72208 m
   * - scan flush, four-state reset simulation
     - pass
     - pass

The sign-off's own lines for the tightest figures::

   pass setup/func/slow_1p08V_125C : 0.000782 ns (at least 0), u_core.u_estimator.state[3]$_DFFE_PN0P_/Q to u_core.u_estimator.scaled[3]$_DFFE_PP_/D
   pass hold/shift/fast_1p32V_m40C : 0.021824 ns (at least 0), u_core.u_capture_ram1.write_data[31]$_SDFFCE_PN0P_/Q to u_core.u_capture_ram1.u_sram/A_DIN[31]
   pass output_hold/func/fast_1p32V_m40C : 0.023285 ns (at least 0), u_core.u_link_tx.htx_data[2]$_DFF_PN0_/Q to htx_data[2]
   pass drop/VDD : 0.21142 % (at most 1.6), 2.54 mV at clkbuf_leaf_258_clk_trunk_3_net_regs (1331.76, 1621.11)

and the project's checks (make signoff-checks)::

   SCAN-FLUSH PASS
   FOUR-STATE PASS
   clk    u_pad_clk/pad    9356    2.383    2.953    0.570  u_core.u_coef_ram3.u_sram/A_CLK / u_core.g_decimator[3].u_sinc3.integ3[2]$_DFF_PN0_/CLK
   hclk   u_pad_hclk/pad    558    1.171    1.362    0.191  u_core.u_link_rx.data_input[0]$_DFF_P_/CLK / u_core.u_link_tx.shift[31]$_DFFE_PP_/CLK
   CLOCK-TREE PASS
   PASS drop VDD: 3.17 mV, 0.264% of 1.200 V (limit 2.0%, headroom 1.736 points), at FILLER_336_2011/VDD Metal1 (1318.08, 1621.62), 189120 pins
   PASS drop VSS: 3.03 mV, 0.252% of 1.200 V (limit 2.0%, headroom 1.748 points), at FILLER_377_2889/VSS Metal1 (1737.84, 1776.60), 189112 pins
   POWER-GRID PASS

Margins
-------

Setup at slow in func holds 0.8 ps, and hold 22 ps at fast. The ECO stage stops at the first clean
round and builds no margin beyond zero; its third round moved the one failing register's clock and
left its neighbour ``scaled[3]`` as the worst path. The release is signed off at these margins, and
they are listed as a weak point in the README.

What the sign-off leaves to the project
----------------------------------------

The same items as on full_13 (runs/full13_signoff.rst): the multicycle paths are asserted by the
testbench, rst_n's crossing is covered by the four-state reset simulation, equivalence is made with
scan_en and test_mode at 0 and the scan flush covers shift, 25 of 31,715 compare points rest on random
cycles, glitch power is left out, LVS and DRC treat the SRAMs and pad cells as black boxes, and the
inputs of the bond pad and of sg13g2_IOPadOut16mA are not checked for antennas.
