Whole sign-off of full_13 and the release run
==============================================

full_13 is ``make signoff`` from a clean checkout with an empty build folder, started at commit
``955f255``. The checkout was moved to later commits before the ECO stage, whose script (flow/eco.tcl)
alone changed among the flow's inputs, and the ECO stage of ``861fdb7`` ran on the routed database
(runs/eco_stage.rst). The flow repeated full_12 exactly through detailed routing. Stage times on this
machine, all at a pinned thread count:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures at the end of the stage
   * - synthesis
     - 1.3 min
     - 76,663 logic cells (LANES = 5)
   * - placement
     - 6 min
     - setup -0.85 ns, TNS -9.68 ns, hold -0.62 ns (placement estimate)
   * - clock tree and its repair
     - 56 min
     - setup -0.44 ns, TNS -20.45 ns, hold 0.04 ns
   * - global route and its repair
     - 7 min
     - setup -0.76 ns, TNS -86.05 ns, hold 0.04 ns, overflow 0
   * - detailed route
     - 93 min
     - extracted as sign-off extracts it: setup -0.158 ns, hold -0.415 ns, 8 slew and 8 capacitance
       misses, 3 antenna nets
   * - ECO stage, two rounds (12 threads)
     - 52 min
     - setup 0.001 ns, hold 0.030 ns, slew, capacitance, antennas and routing met
   * - final database, GDS with seal ring and fill, hand-off views
     - about 15 min
     - GDS stream 135 s
   * - ``signoff run signoff/foggia.toml -j 12 --record``
     - about 80 min
     - ``SIGNOFF PASS``, DRC 4,352 s
   * - project checks (scan flush, four-state reset, clock tree, power grid)
     - about 8 min
     - all pass

In all about 5 hours from an empty build folder with one ECO stage run, or about 7 hours when the
ECO stage is counted with its earlier trials.

Verdicts
--------

The sign-off command inside ``make signoff`` (checkout ``3993696``, output build/signoff/foggia)::

   SIGNOFF PASS foggia: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures were then written to runs/signoff.csv (commit ``6387b7b``), and the release run
``signoff run signoff/foggia.toml --release -j 12 --out build/signoff/release`` judged the same
build folder again, in a checkout of ``6387b7b``, in 2,204 s::

   PASS  drc          3 of 3 items passed, 1738 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS foggia: 30 passed; not applicable: frozen, rebuilt, levels, faults

report.json of the release run gives ``"verdict": "PASS"`` and ``"release": true``, with no check
left out. The release run's figures equal the recorded ones (setup 0.001386 ns, hold 0.030451 ns,
power 52.032 mW, wire length 5.722 m).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - full_13
   * - setup, func, slow
     - 0.0014 ns: ``u_core.u_estimator.axis[1]$_DFFE_PN0P_/Q`` to ``u_core.u_coef_ram3.write_data[63]$_DFFE_PP_/D``
   * - setup, func, typ and fast
     - 3.688 ns and 5.778 ns
   * - setup, shift, slow, typ and fast
     - 5.537, 7.217 and 8.179 ns
   * - hold, func, slow, typ and fast
     - 0.102, 0.088 and 0.030 ns (fast: output hold of ``htx_data[2]`` against htx_clk)
   * - hold, shift, slow, typ and fast
     - 0.043, 0.088 and 0.032 ns
   * - recovery and removal
     - met: recovery 6.062 ns and removal 1.242 ns at slow in func (runs/reports_excerpt.rst)
   * - slew, capacitance, fanout
     - no pin over in either mode at any corner
   * - clock slew at typical
     - 120.5 ps at most, against 150 ps
   * - routing, antennas, DRC, LVS
     - 0 violations, 0 nets, 0 markers (916 markers inside the kit's black boxes not counted), 189,184
       instances, 100,168 nets and 60 ports compared
   * - power of the workload (typical, 10 ns)
     - 52.03 mW, 100% of 318,976 pins annotated
   * - static IR drop at the workload (sign-off)
     - VDD 0.212%, VSS 0.202%
   * - static IR drop at 1.25 times the workload (scripts/power_grid.py)
     - VDD 3.17 mV (0.264%), VSS 3.03 mV (0.252%), against 2%
   * - current density at 1.25 times the workload
     - every ring segment, strap, via array and pad connection under 70% of the LEF's DC limit; the
       largest share of that limit is 10.8% (a TopVia2 cut of a VSS pad connection)
   * - clk insertion and skew (scripts/clock_tree.sh)
     - 2.952 / 0.570 ns at slow, 1.929 / 0.401 ns at typical, 1.342 / 0.290 ns at fast
   * - hclk insertion and skew
     - 1.365 / 0.191 ns at slow, 0.851 / 0.122 ns at typical, 0.563 / 0.088 ns at fast
   * - scan flush, four-state reset simulation
     - pass: chains of 558, 3,116, 3,116 and 3,116 registers, every bit compared; every flop at X
       at the start, 45 us per reset order
   * - bench, coverage, mutants, gate-level simulation
     - pass: 12 runs; lines 99.8%, branches 98.0%; mutants 96.7% and control mutants 95.0%; all 12 runs
       on the synthesized and the final netlist from three random starts and from all ones

The sign-off's own lines for the tightest figures::

   pass setup/func/slow_1p08V_125C : 0.001386 ns (at least 0), u_core.u_estimator.axis[1]$_DFFE_PN0P_/Q to u_core.u_coef_ram3.write_data[63]$_DFFE_PP_/D
   pass output_hold/func/fast_1p32V_m40C : 0.030451 ns (at least 0), u_core.u_link_tx.htx_data[2]$_DFF_PN0_/Q to htx_data[2]
   pass hold/func/fast_1p32V_m40C : 0.031957 ns (at least 0), u_core.u_sequencer.u_predictor.angle_offset[8]$_DFF_P_/Q to u_core.u_reg_file.receive_buffer[101]$_DFFE_PP_/SCD
   pass fanout/func/slow_1p08V_125C : 0 pins over; worst _152013_/Y 8 (at most 8), fanout8196/X 8 (at most 8)
   pass drop/VDD : 0.2115 % (at most 1.6), 2.54 mV at clkbuf_leaf_258_clk_trunk_3_net_regs (1331.76, 1621.11)

and the project's checks (make signoff-checks)::

   SCAN-FLUSH PASS
   FOUR-STATE PASS
   clk    u_pad_clk/pad    9356    2.382    2.952    0.570  u_core.u_coef_ram3.u_sram/A_CLK / u_core.g_decimator[3].u_sinc3.integ3[2]$_DFF_PN0_/CLK
   hclk   u_pad_hclk/pad    558    1.175    1.365    0.191  u_core.u_link_rx.data_input[0]$_DFF_P_/CLK / u_core.u_link_tx.shift[31]$_DFFE_PP_/CLK
   CLOCK-TREE PASS
   PASS drop VDD: 3.17 mV, 0.264% of 1.200 V (limit 2.0%, headroom 1.736 points), at FILLER_336_2011/VDD Metal1 (1318.08, 1621.62), 189124 pins
   PASS drop VSS: 3.03 mV, 0.252% of 1.200 V (limit 2.0%, headroom 1.748 points), at FILLER_377_2889/VSS Metal1 (1737.84, 1776.60), 189116 pins
   POWER-GRID PASS

Margins
-------

Setup at slow in func holds 1.4 ps. The ECO stage stops at the first round in which every check is
met, and does not build margin beyond zero: its second round took setup from -0.098 ns to +0.001 ns.
Hold holds 30 ps at fast, at the host link's forwarded-clock output. Clock skew at slow holds 30 ps
against 0.6 ns, and insertion 0.55 ns against 3.5 ns.

What the sign-off leaves to the project
----------------------------------------

The notes of the run name what it did not judge, and each is either covered by the project or open:

* The multicycle paths at constraints/gate_drive.sdc and constraints/modulator.sdc are not proved by
  the command. The testbench asserts them (doc/physical.rst, Timing exceptions).
* rst_n is listed as a crossing with a reason and is not verified by the command; the four-state reset
  simulation releases it in every order on the final netlist.
* Equivalence and the RTL comparison are made with scan_en and test_mode at 0. The scan flush shifts
  every chain of the final netlist.
* 25 of 31,715 compare points of the RTL comparison rest on 20,000 random cycles, not on a proof.
* Glitch power is left out, since the workload's activity comes from a run without cell delays.
* The kit's extra DRC rules were not run in the release run (a release of over 10,000 cells); the DRC
  deck's 591 rules and the density rules were.
* LVS and DRC treat the SRAMs, pads, pad fillers and bond pads as black boxes.
* The inputs of the bond pad and of sg13g2_IOPadOut16mA have no ANTENNAGATEAREA in the LEF and are not
  checked for antennas.
