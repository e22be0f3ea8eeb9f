Whole sign-off of the flow's layout full_11
===========================================

full_11 was built by the flow from the clock-tree database that it shares with full_10: the
global-route stage of ``43eb180`` (weak-gate buffers, diodes routed incrementally, the clock pad's net
at the default width), detailed routing, and the ECO round of ``b1de5e8`` with its step for nets in
pieces (runs/eco_stage.rst). ``make signoff`` ran the ECO round; its process then stopped on a script
that had been changed on disk after the round had written its database, so ``make signoff`` was
resumed from the final stage in a checkout of ``b1de5e8``. The sign-off command ran about 5,700 s
(DRC alone 5,671 s), beside a detailed route of 12 threads, and ended::

   SIGNOFF FAIL foggia (not signed off): 22 passed; failed: routing, drc, lvs, parasitics, electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Routing, DRC, LVS and parasitics failed only on their rows in ``signoff/pending``, which described
full_10's trunk opens and clock-pad shorts (``nothing fails under the pending row``), and the rows are
gone. The layout misses setup, and slew at nine pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - full_11 after its ECO round
     - full_10 after its ECO round
   * - setup at slow, func
     - -0.698 ns, 634 endpoints, 185.3 ns in all
     - -1.118 ns, 667 endpoints, 245.9 ns in all
   * - hold, every mode and corner
     - met (least 0.005 ns, func at fast)
     - met (least 0.035 ns)
   * - slew
     - 9 pins on 4 wires, worst 2.606 ns against 2.507 ns
     - met
   * - capacitance, fanout, antenna
     - met
     - met
   * - routing, LVS, parasitics
     - met
     - 2 trunk opens, 2 Metal2 shorts at the clock pad
   * - DRC
     - met (916 markers inside the kit's black boxes not counted)
     - M3.d (2) and M4.d (1) on the open trunk net
   * - IR drop at 1.25 times the workload (scripts/power_grid.py)
     - 0.278% (VDD), 0.296% (VSS) at 1.25 times 52.9 mW; current density met everywhere
     - 0.279%, 0.296%
   * - scan flush, four-state reset
     - pass (chains of 558, 3,116, 3,116 and 3,116; 6,296 shift cycles)
     - pass
   * - clk insertion and skew at slow (scripts/clock_tree.sh)
     - 3.085 ns, 0.642 ns
     - refused (open trunk nets); 3.245 ns, 0.635 ns on a copy with the trunk routed again
   * - clk insertion and skew at typical, fast
     - 2.006 / 0.453 ns, 1.397 / 0.340 ns
     - 2.142 / 0.437 ns, 1.507 / 0.319 ns (copy)
   * - hclk insertion and skew at slow
     - 1.303 / 0.164 ns
     - 1.357 / 0.171 ns (copy)

The sign-off's own lines for the misses::

   fail setup/func/slow_1p08V_125C: -0.69817 ns (at least 0), u_core.u_estimator.state[1]$_DFFE_PN0P_/Q to u_core.u_estimator.scaled[41]$_DFFE_PP_/D; 634 of 20876 endpoints miss, by 185.3 ns in all
   fail slew/func/slow_1p08V_125C: 9 pins over; worst _199210_/B1 2.606 ns (at most 2.507), _199212_/A 2.606 ns (at most 2.507)
   fail slew/shift/slow_1p08V_125C: 9 pins over; worst _199210_/B1 2.606 ns (at most 2.507), _199212_/A 2.606 ns (at most 2.507)

and the clock check's::

   clk    u_pad_clk/pad    9356    2.444    3.085    0.642  u_core.u_coef_ram2.u_sram/A_CLK / u_core.u_coef_ram2.write_data[63]$_DFFE_PP_/CLK
   CLOCK-TREE FAIL: slow: clk skew 0.642 ns over 0.6

Causes and fixes
----------------

Setup. The worst path runs from the estimator's state register through its state decode, a chain of
fanout buffers (an sg13g2_buf_1 and a buf_4 at 0.47 ns each) and an sg13g2_nand3_1 at 0.58 ns, about
45 gate levels in one cycle. The routed layout read -0.746 ns before the ECO round, and the round
gained 48 ps while its own view gained 0.88 ns, because legalization moved its resized cells up to
108 um in a region that the clock tree had filled to 95-111%. Three changes follow, none of them
routed yet: placement aims at a density of 0.55 instead of 0.65 (flow/place.tcl); the global-route
stage sizes small fanout buffers on failing paths, estimates afresh before it buffers weak gates, and
sizes once more after the incremental route (-0.80 ns, TNS -219 to -0.71 ns, TNS -35 on this clock-tree
database, runs/grt_repair.rst); and the ECO stage lets cells within 20 um of a resized one move aside.

Slew. Four two-pin wires of about 600 um in the estimator, each driven by a single gate, end 0.01 to
0.10 ns over the limit. The ECO round's repair view had passed them, so the ECO stage now repairs
slew with a margin of 10%.

Skew. u_coef_ram2's SRAM clock pin is aimed 0.3 ns before the median register clock pin, for the
hold of its input pins, and the latest register of the same SRAM arrives 0.64 ns after it. The ECO
stage now aims no SRAM clock pin more than 0.5 ns before the latest register clock pin.

Not checked
-----------

The hand-off views and the reports at peak load were made from this layout afterwards
(runs/reports_excerpt.rst, runs/handoff_views.rst). The layout has not been checked by any tool
outside the sign-off command and the project's scripts.
