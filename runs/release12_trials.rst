Release 1.2 trial layouts
=========================

The gated RTL of commit ``9eea44a`` (72,319 logic cells, 1,062,748 um2) was taken through the flow in one
build folder, restarting from the stage whose inputs changed. Figures are the flow's own, at the slow
corner with the stage's parasitics (placement estimate up to the clock tree, global-route estimate at
global route), not the sign-off command's. Each run's row is in ``runs/runs.csv``.

.. list-table::
   :header-rows: 1

   * - Run (flow commit)
     - Change
     - Placement WNS / TNS (ns)
     - Clock tree WNS / TNS, hold (ns)
     - Global route WNS / TNS, hold (ns)
   * - full_14 (baseline, clean run of ``0d46b85``)
     - none
     - -0.85 / -9.68
     - -0.44 / -20.45, 0.04
     - -0.76 / -86.05, 0.04
   * - trial_12a (``abaaf80``)
     - frozen outline
     - -0.06 / -0.17
     - (stopped in the clock tree's repair)
     -
   * - trial_12b (``1533dee``)
     - SRAM wrapper cells at their pin's x
     - -0.05 / -0.22
     - -0.43 / -6.02, 0.04
     - -7.41 / -102.82, -0.36 (overflow 0)
   * - trial_12c (``fd296dc``)
     - pocket rows removed, band too
     - -0.36 / -2.83
     - (legalization failed on 3 pin registers)
     -
   * - trial_12d (``8637c5b``)
     - pocket rows beside the SRAMs removed
     - -0.04 / -0.14
     - 0.01 / 0.00, 0.04
     - -0.51 / -17.56, 0.05 (overflow 0)

Frozen outline
--------------

The floorplan sized the core from the netlist's cell area at 52% utilization. The gated netlist is 3%
smaller, so the die shrank from 2,526 to 2,508 um, and CI's floorplan check failed (two rows under the
capture column where four are needed, and 15 pin registers outside their bands). The die is a goal of the
specification, so ``flow/floorplan.tcl`` now keeps the frozen core of 3,800 sites by 483 rows and stops
if a netlist needs more; the gated netlist fills it to 50.4%.

SRAM wrapper cells at the row gaps
----------------------------------

Until ``1533dee`` every cell of a coefficient SRAM wrapper went in front of its SRAM at its own x from
global placement, clamped to the SRAM's extent. On full_14's placement (clean run of ``0d46b85``), 52 and
47 cells of the two eastern SRAMs were clamped to their SRAM's west end, and 17 and 22 to the west SRAMs'
east ends: about 60 cells on one spot at each row gap's mouth, which the pads behind the rows also use.
Legalized, the 40 um bins there were 81 to 95% full against 50 to 65% along the rest of the band
(``scripts/placement_bins.tcl`` on ``4_place.odb``). The
baseline ECO round's last router violations, which the router kept through two iterations, lay at the
south gap's mouth (Metal3 and Metal5 shorts of ``gate_h_core[0]`` at (1102 to 1108, 538 to 541) and a
Metal2 spacing at (1173, 550)). Now 140 of each wrapper's 143 cells go to the x of the SRAM pin that
they share a net of two or three pins with; at the gap mouths the bins are 45 to 68% full on trial_12d.

Corner pockets
--------------

On trial_12b the worst path at global route ran from a lane's cost register to an argmin register
through a sg13g2_nor2_1 that took 4.48 ns and a sg13g2_nand4_1 that took 5.30 ns. Both drove into the
southeast corner past the south coefficient row's east halo, where global placement had put 85 argmin
and 60 lane registers (on full_14 that corner held 88 gate-drive cells, which talk to the pads). The
corner is closed by the SRAM on the west, the capture column on the north and the core edge, and opens
to the logic only through the 20 um band under the capture column, so the global route took those wires
round. The rows beside the two eastern coefficient SRAMs past their halos are now removed (74 rows cut
short). Removing the band's rows east of the halo as well (trial_12c) left the pin registers at the
rows' east ends too little room, and the clock tree's legalization failed on three of them.

With both changes, trial_12d's clock tree stage took 8 minutes (5_1_cts_tree to 5_cts, with the
ECO stage of another run beside it) against 85 minutes for the baseline's on the same machine, since its
repair started from -2.57 ns and ended at +0.01 ns. Its global route is 0.25 ns better than the
baseline's in WNS and 68 ns better in TNS.

Clock tree
----------

trial_12d balanced 954 clk branches to a target of 3.202 ns (placement parasitics) with 957 delay cells
in the first pass and 136 in the second, against 583 branches, a latest mean of 3.114 ns and 1,087 delay
cells on the baseline. The gated branches start about 0.9 ns early, at the gates, and the delay cells that
bring them to the target sit between the tree and each gate's clock pin, where they toggle at every
edge whatever the gate's enable.

Power estimate of trial_12d
---------------------------

An **estimate**: trial_12d's global-route database read by ``scripts/power_breakdown.tcl`` with
placement parasitics, and the activity that ``signoff run --only power -D layout=DIR`` wrote for that
database's netlist (its extraction then stops, since nothing is routed).

.. list-table:: trial_12d at global route against the baseline's final database, typical corner (mW)
   :header-rows: 1

   * - Group
     - Baseline (sign-off parasitics)
     - trial_12d (estimate)
   * - clock tree and tap buffers
     - 21.70
     - 4.01
   * - balancing delay cells
     - 3.49
     - 3.26
   * - clock gates and copies
     - 1.04
     - 1.58
   * - hclk tree and clk trunk
     - 0.67
     - 0.21
   * - register clock pins
     - 13.72
     - 2.38
   * - registers (data)
     - 1.14
     - 1.22
   * - combinational logic
     - 2.04
     - 1.94
   * - SRAMs
     - 0.03
     - 0.03
   * - pad cells
     - 8.51
     - 8.52
   * - core (without pad cells)
     - 43.83
     - 14.64

The balancing delay cells are now the second share of the clock network. The four capture gates, which
passed every edge on the baseline, pass 2 of the 2,000 edges of a sample (duty 0.001).

Delay cells below the gates (trial_12e)
---------------------------------------

trial_12e is trial_12d's placement taken through the clock tree stage of commit ``d9c37d2``, in which a
gate whose enable has more than 0.5 ns of setup slack at its early clock takes its balancing delay cells
on its gated clock instead of at its clock pin. The first pass put 693 of 957 clk delay cells below gates
and the second 488 of 545; with hclk's, 1,299 of 1,621 delay cells sit below gates, against 1,155 cells,
all at gate clock pins or branch inputs, on trial_12d. The second pass adds more than before because a
gate driving one delay cell is faster than one driving its subtree, so its branch comes out earlier than
the first pass aimed. After the tree's repair: setup 0.00 ns, TNS 0.00 ns, hold 0.04 ns (trial_12d
0.01 / 0.00 / 0.04 ns).

The same **estimate** as above, on trial_12e's clock-tree database with its own workload activity: the
balancing delay cells take 1.01 mW against 3.26 mW on trial_12d, tree and tap buffers 4.29 against 4.01
mW, and core power is 12.65 mW (clock network 7.10, register clock pins 2.38, registers 1.22,
combinational logic 1.91, SRAMs 0.03; pads 8.52). trial_12d's figures are at global route and trial_12e's
after the clock tree, so only the clock network's shares compare directly. The release 1.2 run is
``make signoff`` of ``d9c37d2`` from a clean checkout with an empty build folder.

Detailed routing time
---------------------

The clean run of ``0d46b85`` took 149 minutes (wall) for its first detailed route on 12 threads. Its
0th iteration ended at 52,482 violations, 64% of them Metal2 shorts and spacing, and its 7th and 8th
iterations, in the router's guide-tile mode, took 30.7 and 20.9 minutes at one thread's cpu time with
the same 68 violations (39 Metal2 shorts, 11 Metal2 spacing, 13 Metal3 and 4 Metal4 shorts) before a
9-minute iteration cleared all but 2. That route wrote no report between iterations, so the places of
the 68 are not known; the ECO stage of the same run, which does write them, kept its last violations
for two iterations at the south row gap's mouth (the pads' ``gate_h_core[0]`` wire among the pin
registers) and at a clock trunk wire at (1094, 816). The route stage now writes its violations after
every iteration (``6_2_route_drc.rpt-N.rpt``).

trial_12d, with the wrapper cells at their pins' x and no rows in the corner pockets, is the routed
database on which the change is shown. Its first detailed route took 85 minutes of iterations (plus 8
minutes of pin access) on 12 threads, while two other 12-thread runs shared the 15 cores:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Baseline (0d46b85): violations after it, wall time
     - trial_12d: violations after it, wall time
   * - 0th
     - 52,482, 25.5 min
     - 46,741, 33.7 min
   * - 1st
     - 28,673, 18.7 min
     - 25,447, 22.9 min
   * - 2nd
     - 26,236, 17.0 min
     - 22,842, 19.4 min
   * - 3rd
     - 1,575, 11.3 min
     - 547, 7.4 min
   * - 4th
     - 316, 4.6 min
     - 24, 1.0 min
   * - 5th
     - 113, 2.9 min
     - 7, 0.1 min (guide tiles)
   * - 6th
     - 87, 1.7 min
     - 0, 0.05 min (guide tiles)
   * - 7th and 8th (guide tiles)
     - 68 and 68, 30.8 and 20.9 min
     -
   * - 9th to 11th
     - 2, 2, 0; 15.4 min
     -
   * - first route in all
     - 148.9 min
     - 84.6 min
   * - antenna repair and second route
     - 24.5 min
     - 8.7 min
   * - route stage (file times, 12 threads)
     - 191 min
     - 118 min

The last 24 and then 7 violations of trial_12d lay at one spot, (1103 to 1106, 1353 to 1357): Metal2 and
Metal3 spacing between ``clk_trunk_3_net``, whose double-width, double-spacing rule ends there at a tap
near the core's centre, and the signal wires beside it; the guide-tile iterations cleared them in 9
seconds. Total wire length fell from 5.71 m to 5.33 m. The machine's load differed between the two
runs (trial_12d shared it with two 12-thread runs throughout), so the times are not a measurement of
the change alone.

``runs/trial_12d_routed.png`` is trial_12d's routed database (``6_2_route.odb``, before the ECO stage),
drawn by ``flow/picture.tcl`` with ``PICTURE_STAGE=6_2_route`` and reduced to 16 colours as ``make
picture`` does. The two corners east of the coefficient rows, beside the eastern SRAMs, hold no cells.

ECO stage on trial_12d
----------------------

The ECO stage of ``a80b1b0`` (setup margin 0.01 ns) was started on trial_12d's routed database. Its
round 0, the measurement as sign-off extracts and times each mode and corner alone, gave setup -0.020 ns,
hold -0.596 ns, 5 slew and 9 capacitance misses and 7 antenna nets, against -0.158 ns, -0.415 ns, 8, 10
and 3 on the baseline. Its repair rounds had not ended when this record was written.
