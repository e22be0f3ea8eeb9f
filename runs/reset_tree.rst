Reset distribution tree
=======================

Each of the three reset synchronizers (``u_reset_gate`` and ``u_reset_core`` on clk, ``u_reset_host`` on
hclk) drives its reset pins through a test mode mux. Behind the mux of ``u_reset_core`` an inverter
drives the clk domain's main reset net. flow/reset_tree.tcl builds a designed buffer tree on every one
of these nets in the clock-tree repair stage, before any repair, and the repairs that follow leave it in
place.

.. list-table:: Reset nets of foggia
   :header-rows: 1

   * - Net
     - Driver
     - Pins
   * - core
     - test mode mux of u_reset_core (sg13g2_a21oi_2)
     - 20 synchronous reset gates and the inverter of core_inv
   * - core_inv
     - inverter behind the core mux (sg13g2_inv_1)
     - 3,001 RESET_B pins and 4 gate inputs
   * - gate
     - test mode mux of u_reset_gate (sg13g2_a21o_1)
     - 145 RESET_B pins
   * - host
     - test mode mux of u_reset_host (sg13g2_mux2_1)
     - 99 RESET_B pins

Cause
-----

The first routed layout missed recovery by 1.60 ns at the slow corner in func mode (436 of 3,249
endpoints) and by 1.18 ns in shift mode. Placement's ``repair_design`` had buffered each reset net into
chains of sg13g2_buf_1 cells (577 of the 579 buffers on these nets in the channel floorplan). The worst
sign-off path crossed eight of them, seven after the inverter, and one drove 559 fF with a slew of
3.53 ns::

   3.5980 ^ u_core.u_reset_core.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   3.8489 v _238594_/Y (sg13g2_a21oi_2)
   5.0571 ^ _238596_/Y (sg13g2_inv_1)
   7.4167 ^ fanout11552/X (sg13g2_buf_1)   559 fF, slew 3.53
   ...
  13.7401 ^ u_core.u_sequencer.u_argmin.best_cost[13]$_DFF_PN0_/RESET_B   required 12.14

Tree
----

The script finds each synchronizer's second stage in the netlist, takes the load without a clock pin as
its mux, and follows the mux output through buffers to its pins, and through each inverter to a further
reset net. Every net with more than eight pins is rebuilt. Its buffers are removed with
``remove_buffers`` and an explicit list of names, since the command without names strips every buffer,
the clock tree's included. The tree is then built from the pins up:

#. Leaf groups hold at most 8 pins within 120 um. The kit's Liberty sets ``default_max_fanout`` to 8, so
   no tree buffer drives more than 8 pins.
#. Groups are found by recursive bisection along the longer side, with each cut on a multiple of 8. A
   buffer goes to the centre of each group, and the groups of one level are the nodes of the next.
#. Every net is kept to 140 fF on the placement estimate (half perimeter, 6% longer per pin past two),
   under half the 300 fF limit. On the first routed layout one in ten nets longer than 600 um was
   extracted at 1.9 times its estimate or more, with the fitted layer values of flow/layers.tcl.
#. The buffer is sg13g2_buf_4 up to 50 fF, sg13g2_buf_8 up to 100 fF and sg13g2_buf_16 above.
#. When no two nodes of a level fit one buffer, the node farthest from the driver gets a repeater up to
   500 um nearer to it, and the nodes on its way join it at the next level.
#. Pins inside a coefficient channel (a soft blockage) are grouped apart, and their subtree ends in a
   buffer at the channel's mouth, as the clock taps do.
#. The root is carried to the driver by repeaters at most 500 um apart, the first beside the driver. The
   inverter of core_inv is moved beside the core mux, so that its tree starts at the synchronizer.

Buffers stay out of the SRAMs and a 10 um halo, and ``detailed_placement`` legalizes them. The stage's
repairs added no buffer to the reset nets and removed none of the tree's, and every reset net kept a
fanout of at most 8 in both floorplans.

.. list-table:: Trees as built, slow corner, placement parasitics, arrival in ns from the clk or hclk edge
   :header-rows: 1

   * - Floorplan
     - Net
     - Depth
     - Buffers
     - Arrival at the driver
     - Latest pin
   * - channels
     - core / core_inv
     - 9 / 11
     - 18 / 540
     - 3.926 / 4.167
     - 5.455 / 6.190
   * - channels
     - gate / host
     - 8 / 4
     - 33 / 19
     - 3.974 / 2.500
     - 5.398 / 3.231
   * - rows
     - core / core_inv
     - 11 / 13
     - 27 / 534
     - 3.612 / 3.758
     - 5.533 / 5.972
   * - rows
     - gate / host
     - 15 / 6
     - 53 / 21
     - 3.573 / 2.340
     - 6.175 / 3.372

The depth counts the trunk repeaters. The upper levels have a fanout of one to three, because the
140 fF budget allows about 500 um of wire, so the deepest path of core_inv costs about 2.2 ns at the slow
corner.

Results
-------

Both floorplans were run through flow/cts_repair.tcl of commit 49479be (propagated clocks, fitted
parasitics), with and without ``source flow/reset_tree.tcl`` after ``skip_forwarded_hold``, from the
clock-tree databases ``build/foggia/5_1_cts_tree.odb`` (channels, built by older scripts) and
``build/trial_rows/5_1_cts_tree.odb`` (rows). Each result was then timed in a session of its own per
mode, with the three corners, propagated clocks and placement parasitics. The slack is the worst over
all RESET_B pins, in the asynchronous group and in the path delay group of the reset ports' max delay.
No endpoint missed in any row. The runs, their logs and the timing script are kept in
/var/cache/foggia/reset/final (chan_before, chan_after, rows_before, rows_after).

.. list-table:: Recovery and removal worst slack (ns), placement parasitics
   :header-rows: 1

   * - Check
     - Channels, chains
     - Channels, tree
     - Rows, chains
     - Rows, tree
   * - recovery func slow
     - 0.110
     - 6.218
     - 0.375
     - 6.144
   * - recovery func typ
     - 4.101
     - 7.570
     - 4.237
     - 7.514
   * - recovery func fast
     - 6.345
     - 8.314
     - 6.315
     - 8.264
   * - removal func slow
     - 1.513
     - 1.174
     - 2.250
     - 1.332
   * - removal func typ
     - 0.864
     - 0.700
     - 1.272
     - 0.786
   * - removal func fast
     - 0.509
     - 0.443
     - 0.729
     - 0.495
   * - recovery shift slow
     - 0.619
     - 6.628
     - 0.170
     - 5.691
   * - recovery shift typ
     - 4.520
     - 7.930
     - 4.225
     - 7.365
   * - recovery shift fast
     - 6.731
     - 8.664
     - 6.439
     - 8.292

.. list-table:: Reset nets after the stage, placement parasitics
   :header-rows: 1

   * - Floorplan
     - Buffers
     - Largest capacitance
     - Largest slew
   * - channels, chains
     - 581 (576 sg13g2_buf_1)
     - 269.8 fF
     - 1.697 ns
   * - channels, tree
     - 610
     - 146.6 fF
     - 0.189 ns
   * - rows, chains
     - 590 (578 sg13g2_buf_1)
     - 555.3 fF
     - 1.746 ns
   * - rows, tree
     - 635
     - 140.5 fF
     - 0.222 ns

With the chains, the slow corner's recovery slack at placement was 0.1 to 0.6 ns, where the routed
layout then lost 1.6 ns. The tree leaves about 6 ns. Removal has no path in shift mode, because the
reset ports' hold checks are false paths. The smallest removal margin is at the fast corner, on a short
branch of the host tree (0.443 ns, channels) or of the gate tree (0.495 ns, rows), 0.07 ns and 0.23 ns
below the chains. The worst func path now reads::

   3.109 ^ u_core.u_reset_core.stage2$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   3.677 ^ u_core.u_reset_core.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_1)
   3.911 v _238594_/Y (sg13g2_a21oi_2)
   4.153 ^ _238596_/Y (sg13g2_inv_1)
   4.369 ^ reset_core_inv_buf609/X (sg13g2_buf_8)
   ...
   6.093 ^ u_core.g_axis[1].u_capture.address[5]$_DFFE_PN0P_/RESET_B   required 12.311, slack 6.218

Global route
------------

The rows result with the tree was taken on through the global-route stage (flow/grt.tcl as changed in
the work tree at the time, with antenna repair at global route). That stage's ``repair_design``
inserted 4 buffers in 7 nets, none of them a reset net, and the reset nets kept their 635 buffers. On the global
route's parasitics the reset nets reach at most 144.0 fF and a slew of 0.244 ns, and the worst slack is
6.002 ns for recovery (func, slow), 5.545 ns for recovery (shift, slow) and 0.500 ns for removal (func,
fast).

Not checked
-----------

The tree was not detail-routed or extracted, and sign-off was not run. The channel floorplan was not
taken through global route. The typical corner was timed only in the test sessions, because the flow
repairs at the slow and fast corners. The ECO stage is free to buffer a reset net that breaks a limit
on its routed wires. The channel floorplan's clock-tree database was built by older scripts than those
of commit 49479be.
