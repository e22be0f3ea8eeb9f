First sign-off of a routed layout
=================================

Layout judged
-------------

The second detailed route (runs/detailed_route.rst, run full_drt_7) reached zero router violations
and wrote its checkpoint (6_2_1_detailed.odb). Its second route, after the antenna diodes, was still
running 45 minutes later with some 50 violations left in single-threaded tiles, so the layout judged
here is that checkpoint with fill cells placed and no antenna repair and no ECO round (layout
``routed_fill_1``): final database, netlist and GDS from flow/final.tcl (``FINAL_SOURCE``) and the
GDS stage, in a build folder of its own, judged with ``-D layout=FOLDER``. The GDS stage reported::

   GDS PASS: density Activ 39.0%, GatPoly 17.9%, Metal1 40.6%, Metal2 31.0%, Metal3 41.8%,
   Metal4 43.1%, Metal5 43.1%, TopMetal1 45.9%, TopMetal2 40.7%

Findings of the first runs, and their fixes
-------------------------------------------

Net and cell names. The first whole run stopped every netlist check (rtl, structure, crossings,
equiv, gatesim, power, ir) in Yosys::

   ERROR: Cannot add cell `\clk_tap_0' because a signal with the same name was already created

and left eight nets without parasitics (clk_tap_0 to 3, clk_trunk_*). The clock-tree stage names
each trunk and tap net after its buffer, which a Verilog netlist can't hold. flow/final.tcl now
gives such nets a ``_net`` suffix ("final: 8 nets renamed apart from cells"); with it, structure,
crossings, equiv and parasitics pass.

Port budgets. The sdc check failed on every port::

   fail input_delay/func: hrx_data[0] ...: [3.696, 17.7] ns against the pin edge at slow_1p08V_125C
        (min at most 2, max at least 16)
   fail output_delay/func: fault_n, gate_h[0] ...: [-2.918, 5.082] ns against the pin edge

The specification states the board's budgets against each clock at its pad, and pin timing is the
rule at pads, but the constraints counted them from the registers' mean clock arrival, which moved
every budget by the clock's insertion (1.7 ns on hclk, 2.9 ns on clk). The constraints now name the
clock alone (``-clock NAME``), so that the insertion is part of every port path. With that, sdc
passes (run ``routed_fill_1`` timing group); the port paths add one hold miss in shift mode
(hrx_data[3] to a scan input, -0.228 ns at slow).

The whole run
-------------

``signoff run signoff/foggia.toml -D layout=FOLDER -j 12 --record`` on routed_fill_1, with the
renamed nets and the pin-timed constraints (both modes, three corners, extracted parasitics)::

   PASS  lock, design, size, bench, coverage, mutants, constrained, exceptions, sdc
   pass  placement, structure, grid, crossings, parasitics, equiv, corners, macros, power,
         routing, ir, gatesim, rtl, lvs   (each listed FAIL only for its pending row, now removed)
   OPEN  antenna      391 nets break an antenna rule (worst ratio 416.73 on Metal4, at most 200)
   OPEN  electrical   slew/func/slow: 929 pins over; worst u_core.u_coef_ram3.address[4]$_DFFE_PP_/D
                      5.914 ns (at most 2.507); capacitance/func/slow: 340 pins over; worst
                      u_core.u_coef_ram1.rdata[23]$_DFF_P_/Q 728.3 fF (at most 300)
   OPEN  slack        setup/func/slow -5.1303 ns, 1591 of 20996 endpoints, 1033 ns in all;
                      recovery/func/slow -1.6009 ns, 436 of 3249 endpoints;
                      hold/func/slow -0.11617 ns (u_coef_ram1.write_data[14] to the SRAM's A_DIN[14]);
                      hold/func/fast -0.089559 ns, 4 endpoints; output_hold/func/fast -0.034313 ns
                      (htx_data[2]); recovery/shift/slow -1.175 ns; hold/shift/slow -0.2283 ns
                      (hrx_data[3] to a scan input)
   OPEN  clocks       slew/func/typ 413.71 ps (at most 150) at u_core.u_cmd_fifo.memory[1][11]/CLK,
                      2 of 9906 pins
   static drop (ir):  VDD 0.28%, VSS 0.24% (worst 3.32 mV and 2.87 mV)

The project's checks on the same layout:

* scripts/scan_flush.sh: all four chains, 5,738 bits compared on chain 0 and 3,180 on each of chains 1 to 3, no mismatch (169 s): pass.
* scripts/four_state_reset.sh on the final netlist: pass (58 s).
* scripts/clock_tree.sh with the run's parasitics: fail at every corner. clk 2.614 to 3.623 ns at
  slow (skew 1.009 ns), 1.668 to 2.451 ns at typical (0.783 ns), 1.134 to 1.759 ns at fast
  (0.625 ns); the latest sinks are the coefficient channels' read registers, the earliest the register
  file's receive buffer. hclk 0.55 ns of skew at slow, within its limit.

What limits the layout: the coefficient channels. Their registers are clocked about 1 ns after the
rest of the tree, the wires that leave the channels are long enough to break the slew and
capacitance limits once routed, and the predictor's and estimator's paths that start there miss
setup. Repair at global route met slew and capacitance on the global route's estimate, so the routed
wires are longer again than that estimate; the ECO round, which repairs on extracted wires, has not
run yet.

The decks, which ended last (4,173 s)::

   OPEN  drc   3 of 9 items passed
         fail rule/M2.j: Min. global Metal2 density 35%
         fail rule/M2Fil.h: 12, M3Fil.h: 2, M4Fil.h: 3, M5Fil.h: 1 windows of 800 x 800 um under 25%
         fail rule/Slt.c.TM2: 4 TopMetal2 shapes wider than 30 um without slits
         note: not counted: 916 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_*)
   lvs   pass (SRAMs, pads and pad fillers as black boxes)
   SIGNOFF FAIL foggia (not signed off)

Every check listed as failed besides these failed only on its pending row, which is now removed. The
run wrote runs/signoff.csv (power 54.485 mW, setup -5.1303 ns, hold -0.2283 ns, wire length 6.97 m).

scripts/power_grid.py on the run's report, at 1.25 times 54.49 mW: drop 0.346% on VDD and 0.299% on
VSS (limit 2%); the densest element is a Metal1 cell-pin segment judged at the minimum width, 0.450
mA/um against 0.700 mA/um (70% of the limit); the ring, straps, vias and pad connections use at most
14.1% of it (a TopVia2 cut of a south VSS pad strap). POWER-GRID PASS.
