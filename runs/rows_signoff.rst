Whole sign-off of the rows floorplan's routed trial (rows_r1)
=============================================================

The rows trial of runs/floorplan_trial.rst was routed to the end by its routing stage (first detailed
route, check_antennas, repair_antennas with one iteration, second detailed route, fill cells), then taken
through ``flow/final.tcl`` (``FINAL_SOURCE=6_2_route``), ``flow/gds.tcl`` and ``flow/gds.py`` of commit
f676cbd's working tree (the new fill, TopMetal2 pad straps drawn as fingers) in its own folder, and
through the whole sign-off::

   signoff run signoff/foggia.toml -D layout=build/rows_r1 -j 8 --out build/signoff/rows_r1

It ran 5,081 s (DRC 5,072 s of it, beside flow runs) and ended::

   SIGNOFF FAIL foggia (not signed off): 23 passed; failed: lock, clocks, record; open: antenna, drc, slack, electrical

No ECO round ran on this layout. The flow that built it gave the fast corner the slow corner's wire
capacitance and had neither the reset tree, the chain-free repair at global route, the diodes at global
route nor the fanout guard of the clock lift.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - rows_r1
     - routed_fill_1 (channels, first sign-off)
   * - drc
     - one rule: topmetal2_drw_Offgrid, 32 markers on the TopMetal2 pad-strap fingers; M2.j, the
       fill windows and Slt.c pass
     - M2.j 31.0%, 18 fill windows, Slt.c.TM2 4 shapes
   * - antenna
     - 19 nets, worst ratio 237.75
     - 391 nets (no repair)
   * - setup at slow, func
     - -0.907 ns, 476 endpoints, TNS -151 ns
     - -5.130 ns, 1,591 endpoints
   * - hold, func
     - -0.079 / -0.133 / -0.153 ns at slow / typical / fast (predictor scan inputs)
     - -0.116 ns at slow, -0.090 ns at fast
   * - hold, shift
     - -0.172 ns at slow (mod_data[6])
     - -0.228 ns
   * - output hold at fast
     - -0.044 ns at htx_data[2]
     - -0.034 ns
   * - slew / capacitance pins at slow
     - 7 / 8
     - 929 / 340
   * - fanout
     - 25 clock buffers up to 36 (limit 8)
     - none
   * - clocks (clock-pin slew)
     - pass
     - 413.7 ps at two hclk registers
   * - power at the workload / static IR
     - 48.8 mW / 0.24%
     - 54.5 mW / 0.28%
   * - scripts/power_grid.py at 1.25 times
     - pass, drop 0.272% (VDD) and 0.296% (VSS)
     - pass, 0.346% and 0.299%
   * - scripts/clock_tree.sh, clk at slow
     - fail: insertion 3.050 ns, skew 0.786 ns (0.572 typical, 0.428 fast)
     - fail: 3.623 ns, 1.009 ns

``lock`` failed because the run began before signoff/foggia.limits.toml was copied again from the
locked limits, which now hold the outline goal; ``clocks`` failed only because ``signoff/pending`` still
had a row for the clock-pin slew that now passes; ``record`` failed because runs/signoff.csv holds the
first sign-off's figures. All three are fixed in the repository or expected to pass with ``--record``.

Causes and fixes
----------------

* The pad-strap fingers' edges were computed by integer division in database units and fell off the
  5 nm grid. flow/pad_straps.tcl now rounds each finger's width to the manufacturing grid; rebuilt from
  the floorplan, the grid has no top-metal shape off the grid (243 shapes, a database probe, not the
  sign-off deck).
* The clock lift put up to 36 gate inputs on one clock net; it now leaves any net with 8 loads alone.
* The hold misses at predictor scan inputs come from the flow's fast-corner capacitance, now scaled
  per corner. The output and shift-mode hold misses are for the ECO stage.
* The capture SRAMs' data outputs drive their read registers outside the capture channels (up to
  73 fF against their 64 fF limit).
* The skew grew from 0.590 ns at the first detailed route to 0.786 ns after the antenna repair and
  second route, with the registers below the predictor's g1 gate copies the latest sinks. The tree is
  balanced on placement parasitics only.

Not checked here: the scan flush and the four-state reset simulation on this netlist.
