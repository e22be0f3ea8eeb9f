Whole sign-off of the flow's layout full_10
===========================================

full_10 is the first layout that the flow built on its own from synthesis to GDS: placement to
detailed routing with the scripts of ``0b71c85``, the ECO round of ``2139f43`` (runs/eco_stage.rst),
then ``make signoff``, which ran the final, GDS and hand-off view stages, the sign-off command and the
project's checks::

   signoff run signoff/foggia.toml -j 12 --record --out build/signoff/foggia

The command ran 4,934 s, most of it in DRC, beside other flow runs, and ended::

   SIGNOFF FAIL foggia (not signed off): 22 passed; failed: routing, antenna, lvs, parasitics, electrical; open: drc, slack; not applicable: frozen, rebuilt, levels, faults, record

Antenna and electrical failed only on their rows in ``signoff/pending``, which no longer had anything
to cover (``nothing fails under the pending row``), and the rows are gone. Every other failure but setup
comes from two faults in the routing, both on the clock trunk.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - full_10 after its ECO round
     - rows_r1 (no ECO round)
   * - setup at slow, func
     - -1.118 ns, 667 endpoints, 245.9 ns in all
     - -0.907 ns, 476 endpoints
   * - hold, every mode and corner
     - met (least 0.035 ns, shift at fast)
     - -0.153 ns at fast, -0.172 ns in shift
   * - slew, capacitance, fanout
     - met
     - 7 slew, 8 capacitance pins, 25 clock buffers over fanout
   * - antenna
     - met
     - 19 nets
   * - drc
     - M3.d (2) and M4.d (1), minimum area on clk_trunk_2_net
     - topmetal2_drw_Offgrid, 32 markers
   * - routing
     - 2 opens (clk_trunk_1_net, clk_trunk_2_net), 3 minimum-area pieces, 2 Metal2 shorts at the clock pad
     - met
   * - lvs
     - 2 opens, the same nets
     - met
   * - parasitics
     - the same 2 nets partial at every corner
     - met
   * - IR drop at 1.25 times the workload (scripts/power_grid.py)
     - 0.279% (VDD), 0.296% (VSS); current density met everywhere
     - 0.272%, 0.296%
   * - scan flush, four-state reset
     - pass (4 chains of 558, 3,116, 3,116 and 3,116; 6,296 shift cycles)
     - not run
   * - clock insertion and skew (scripts/clock_tree.sh)
     - fails: 4 clock drivers without full parasitics
     - skew 0.786 ns at slow

The sign-off's figures: 52.9 mW at the workload, 5.75 m of wire, 1.599 mm2 of cells.

The trunk opens
---------------

The tool's lines::

   fail opens: 2 of 100498 signal nets open: clk_trunk_2_net (clk_trunk_3/A on Metal1 at 1105.250 1328.875 um does not reach clk_trunk_2/X), clk_trunk_1_net (clk_trunk_2/A on Metal1 at 1105.250 807.235 um does not reach clk_trunk_1/X)
   fail opens: 2 opens: clk_trunk_2_net is in 2 pieces, the smallest with clk_trunk_3/A (1100.40, 1328.67), clk_trunk_1_net is in 2 pieces, the smallest with clk_trunk_2/A (1100.40, 807.03)

Both nets carry the trunk's double-width rule. The ECO stage's extraction of the route stage's layout
(before the round) has each in one piece; its extraction after the round has clk_trunk_1_net in two
and clk_trunk_2_net in five RC pieces, and OpenSTA's ``report_parasitic_annotation`` lists both drivers
as partially annotated. The round changed neither net's pins, but its detailed route rerouted both
while it cleared the violations in the estimator (clk_trunk_2_net had 30 of them after the second
pass), and it reported no violation at its end. The round's own timing did not show it: clk_trunk_2
and clk_trunk_3 read 0.104 and 0.110 ns against 0.196 and 0.275 ns before, because the open sink was
no load.

Fix: the ECO stage now lists the nets that the extraction finds in pieces, in each timing session,
routes them again from their global route, and fails if one remains. On full_10's database after the
round the step finds clk_trunk_1_net and clk_trunk_2_net, and on the database before it none. A copy
that took the two nets' wires off and routed them again was run; its result is in runs/eco_stage.rst.

The pad short
-------------

::

   Short/Metal2: clk_core and inst:u_pad_clk at 319.960 372.795 um
   Short/Metal2: clk_core and inst:u_pad_clk at 319.960 373.140 um

clk_core, from the clock pad's p2c pin to the first trunk buffer, also had the trunk's rule: a 0.4 um
Metal2 wire on a 0.29 um pin strip that lies inside the pad's Metal2 obstruction. The detailed router
accepted it in the route stage (the ECO round did not change that net's wire). The global-route stage
now takes the rule off any net driven by a pad cell (``43eb180``). rows_r1 had no such short.

The layout with the two trunk nets and the pad's net routed again
-----------------------------------------------------------------

The copy of runs/eco_stage.rst that routed clk_trunk_1_net, clk_trunk_2_net and clk_core (without the
double-width rule) again by hand was taken through the final and GDS stages in a folder of its own and
through the sign-off command beside the next route, at three threads, without ``--record``::

   signoff run signoff/foggia.toml -D layout=FOLDER -j 3 --out build/signoff/full10p

Routing, LVS, parasitics and DRC passed their checks there and failed only on their rows in
``signoff/pending``, which describe full_10 itself (``nothing fails under the pending row``). DRC
took 5,126 s. The run ended after 6,934 s::

   SIGNOFF FAIL foggia (not signed off): 25 passed; failed: routing, drc, lvs, parasitics; open: slack; not applicable: frozen, rebuilt, levels, faults

where the four failures are the stale rows alone. So the two fixes remove every routing and DRC
fault of full_10, and the setup miss is left (-1.118 ns, as before; least hold 0.013 ns). The project's clock check, run on
that copy with the sign-off's parasitics, measured::

   clk    u_pad_clk/pad    9356    2.610    3.245    0.635  u_core.u_coef_ram2.u_sram/A_CLK / u_core.u_coef_ram2.write_data[59]$_DFFE_PP_/CLK
   CLOCK-TREE FAIL: slow: clk skew 0.635 ns over 0.6

and passed at typical (0.437 ns) and fast (0.319 ns). The earliest sink is an SRAM clock pin, which
the clock-tree and ECO stages aim 0.3 ns before the registers' median, and which arrives 0.34 ns
before that aim. The layout was patched
by hand and not built by make; the next layout of the flow is to show the same from the committed
stages.

Not checked
-----------

* Clock insertion and skew were not measured on full_10 itself, since the project's check refuses
  nets with partial parasitics; the figures above are the patched copy's.
* No layout yet has the global-route changes of ``43eb180`` or the ECO stage's step for nets in
  pieces in a whole round.
