Clock tree: gate copies and branch balancing
============================================

The first clock trees were built on the placement of commit 25b7716 (LANES = 5, scan chains
stitched) with a buffered trunk from the clk pad to the leaves' centroid and the stock tree builder
below it. Arrivals were read at the slow corner with placement parasitics, from the clk port with its
board driver (about 0.3 ns before the pad's own pin).

The builder balances each gated net on its own. The lane array's gate clocked 1,014 registers spread
over 961 x 1,270 um and the predictor's window gate 422 over 1,095 x 1,330 um, so their branches had
five levels of their own below the gate. The worst leaf was a lane register::

   1.277 ^ clk_trunk_4/X (sg13g2_buf_16)
   2.167 ^ clkbuf_leaf_15_clk_trunk_4/X (sg13g2_buf_16)
   2.679 ^ u_core.u_sequencer.u_lane_gate.u_cell/GCLK (sg13g2_slgcp_1)
   3.806 ^ clkbuf_leaf_84_u_core.u_sequencer.gen_first[0].u_first.clk/X (sg13g2_buf_16)

and the builder's own latency balancing inserted nothing (``CTS-0036 inserted 0 delay buffers``).
Gates are now copied until each copy clocks at most 48 registers within 150 um (515 copies), and each
branch is then lifted to the latest branch with delay cells at its input (590 cells in the first
pass, 350 in the second).

.. list-table:: Leaf arrival at the slow corner, ns from the clk port
   :header-rows: 1

   * - Tree
     - Ungated, clk
     - Gated
     - SRAM
   * - trunk of 7 buffers every 300 um, buffers every 100 um
     - about 2.6
     - 2.63 to 4.31
     - 0.92 (direct)
   * - trunk of 5 buffers, buffers every 300 um
     - 2.5 to 2.9
     - 2.63 to 3.82
     - 2.27 to 2.33
   * - trunk of 4 buffers, gate copies
     - 2.4 to 2.65
     - 2.32 to 2.89
     - 2.30 to 2.38
   * - the same, branches balanced
     - branch means 2.77 to 2.94 after the first pass
     -
     -

A setup and hold repair on the balanced tree reached -0.81 ns setup (estimator state to adder operand,
0.28 ns of it the difference between two estimator gate copies) and left hold misses only at the host
transmit outputs. Those are an artefact of timing both corners in one session: the forwarded htx_clk
took the slow corner's pad delay (4.47 ns) in the fast corner's hold check. Sign-off times one corner
per session. That tree was not routed, because the crossings and rtl checks on the same placement
called for RTL changes first (runs/netlist_checks.rst).
