Clock insertion by part of the tree on full_13
==============================================

``make clock-budget`` (scripts/clock_budget.sh, one OpenROAD session a corner with scripts/clock_budget.tcl)
finds the clk register clock pin that the rising edge reaches last from the pad pin, as
scripts/clock_tree.sh does, and divides its insertion along its launch clock path, stage by stage.
Each stage carries the wire before it, and the last wire goes with the last stage. It was run on the
final database of full_13 with the SPEF files of its sign-off run (build/signoff/foggia/parasitics), at
commit ``40bbbf2`` with the scripts not yet committed, in about 2 minutes a corner. It is a report, not
a check; it stops if a line of the path is not read or the parts do not add up to the insertion within
1 ps.

The parts: the pad cell (sg13g2_IOPadIn), the trunk (clk_trunk_0 to 3, sg13g2_buf_16), the tree's top
levels (0 to 3 of the builder's tree under the trunk), its lower levels and leaf buffer, the branch
balancing's delay cells, the clock gate copy, and the two levels below the gate.

.. list-table::
   :header-rows: 1

   * - Part
     - Stages
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - pad cell
     - 1
     - 0.150
     - 0.095
     - 0.059
   * - trunk
     - 4
     - 0.653
     - 0.428
     - 0.301
   * - top levels
     - 4
     - 0.598
     - 0.383
     - 0.264
   * - lower levels and leaf buffer
     - 3
     - 0.789
     - 0.544
     - 0.403
   * - balancing delay cell
     - 1
     - 0.199
     - 0.121
     - 0.078
   * - clock gate (sg13g2_slgcp_1)
     - 1
     - 0.264
     - 0.168
     - 0.109
   * - levels below the gate
     - 2
     - 0.298
     - 0.191
     - 0.128
   * - insertion
     - 16
     - 2.952
     - 1.929
     - 1.342

The latest sink is the same at every corner, ``u_core.g_decimator[3].u_sinc3.integ3[2]$_DFF_PN0_/CLK``,
a register behind a copy of a decimator's clock gate. The path at slow, with arrivals counted from
the clock edge at the port, which reaches the pad pin 0.297 ns later::

   pad      0.150   0.448  u_pad_clk/p2c (sg13g2_IOPadIn)
   trunk    0.158   0.606  clk_trunk_0/X (sg13g2_buf_16)
   trunk    0.143   0.749  clk_trunk_1/X (sg13g2_buf_16)
   trunk    0.166   0.915  clk_trunk_2/X (sg13g2_buf_16)
   trunk    0.186   1.101  clk_trunk_3/X (sg13g2_buf_16)
   top      0.145   1.246  clkbuf_0_clk_trunk_3_net/X (sg13g2_buf_16)
   top      0.158   1.403  clkbuf_1_1_0_clk_trunk_3_net/X (sg13g2_buf_16)
   top      0.147   1.550  clkbuf_2_3_0_clk_trunk_3_net/X (sg13g2_buf_16)
   top      0.149   1.699  clkbuf_3_7_0_clk_trunk_3_net/X (sg13g2_buf_16)
   lower    0.185   1.884  clkbuf_4_15_0_clk_trunk_3_net/X (sg13g2_buf_16)
   lower    0.270   2.154  clkbuf_5_30__f_clk_trunk_3_net/X (sg13g2_buf_16)
   lower    0.334   2.488  clkbuf_leaf_86_clk_trunk_3_net/X (sg13g2_buf_16)
   delay    0.199   2.687  clk_delay_clk_2_23_018511/X (sg13g2_buf_2)
   gate     0.264   2.951  u_core.g_decimator[3].u_sinc3.u_integrate_gate.u_cell_copy2/GCLK (sg13g2_slgcp_1)
   branch   0.173   3.124  clkbuf_0_u_core.g_decimator[3].u_sinc3.integrate_clk_copy2/X (sg13g2_buf_16)
   branch   0.123   3.247  clkbuf_1_1__f_u_core.g_decimator[3].u_sinc3.integrate_clk_copy2/X (sg13g2_buf_16)

Against the limit of 3.5 ns, the trunk and the top levels take 1.25 ns at slow, 35% of it, the pad
cell 4%, and everything below the top levels 1.55 ns, of which the gate and the levels under it take
0.56 ns. The 0.55 ns left at slow is the margin on insertion.

full_14
-------

``make clock-budget`` on full_14, the layout of release 1.1, with the SPEF files of its sign-off run
(checkout ``da39048``) finds the same latest sink at every corner
and the same 16 stages. Each part lies within 3 ps of full_13's:

========================  ======  =========  =========  =========
Part                      Stages  slow (ns)  typ (ns)   fast (ns)
========================  ======  =========  =========  =========
pad cell                  1       0.150      0.095      0.059
trunk                     4       0.652      0.427      0.300
top levels                4       0.601      0.386      0.267
lower levels and leaf     3       0.789      0.544      0.403
balancing delay cell      1       0.199      0.121      0.078
clock gate                1       0.264      0.168      0.109
levels below the gate     2       0.297      0.191      0.127
insertion                 16      2.953      1.931      1.344
========================  ======  =========  =========  =========

full_16
-------

``make clock-budget`` on full_16, the layout of release 1.2, with the SPEF files of its sign-off run
(checkout ``7eb7120``, whose flow equals ``dda5bfe``'s), finds a different latest sink at every corner,
``u_core.u_coef_ram2.memory_enable``, a coefficient SRAM wrapper register on the ungated register tree,
in 14 stages::

   latest clk sink u_core.u_coef_ram2.memory_enable$_SDFF_PN0_/CLK, insertion 3.076 ns from u_pad_clk/pad
     trunk    0.144   1.057  clk_trunk_3/X (sg13g2_buf_16)
     delay    0.591   1.649  clk_delay_clk_1_0_016917/X (sg13g2_dlygate4sd3_1)
     delay    0.370   2.019  clk_delay_clk_1_0_116918/X (sg13g2_dlygate4sd2_1)
     lower    0.152   2.171  clkbuf_regs_0_clk/X (sg13g2_buf_16)

========================  ======  =========  =========  =========
Part                      Stages  slow (ns)  typ (ns)   fast (ns)
========================  ======  =========  =========  =========
pad cell                  1       0.147      0.093      0.058
trunk                     4       0.613      0.393      0.271
balancing delay cells     2       0.961      0.612      0.420
top levels                4       0.725      0.442      0.285
lower levels and leaf     3       0.630      0.408      0.279
insertion                 14      3.076      1.947      1.312
========================  ======  =========  =========  =========

The two delay cells stand at the root of the whole ungated register tree, which the branch balancing
holds back to the gated branches of release 1.2. The margin on insertion at slow is 0.42 ns.

full_17
-------

On full_17, the layout of release 1.2 that ``make signoff`` rebuilds (checkout ``8c5ba68``), the
latest sink and its 14 stages are those of full_16, and only the trunk's delay differs. full_17's ECO
round routed two of the trunk's nets again (``clk_trunk_1_net`` and ``clk_trunk_3_net``, left in
pieces by the round's edits); the two trunks' wires were not compared.

========================  ======  =========  =========  =========
Part                      Stages  slow (ns)  typ (ns)   fast (ns)
========================  ======  =========  =========  =========
pad cell                  1       0.147      0.093      0.058
trunk                     4       0.638      0.416      0.291
balancing delay cells     2       0.962      0.612      0.420
top levels                4       0.725      0.442      0.285
lower levels and leaf     3       0.630      0.408      0.279
insertion                 14      3.102      1.971      1.333
========================  ======  =========  =========  =========

The margin on insertion at slow is 0.40 ns.
