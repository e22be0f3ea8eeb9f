Floorplan trial: coefficient SRAM rows against channels
=======================================================

Both arrangements of the coefficient SRAMs were built from the frozen RTL with the same scripts (the
working tree of commit 49479be, before its per-corner capacitance scaling): fitted layer parasitics,
propagated clocks after the tree, late-branch lift and a 0.3 ns SRAM clock lead. ``FLOORPLAN=rows``
puts the four coefficient SRAMs in two rows along the north and south core edges, pin edges facing the
logic, with a 60 um gap in each row and the capture SRAMs in one column on the east edge;
``FLOORPLAN=channels`` keeps the facing pairs around 150 um channels of the first routed layout. Both
were taken through placement, clock tree, clock-tree repair, global route with repair, and detailed
route, on two runs of 8 threads side by side.

The rows run's global route stopped once in its setup repair with GRT-0228 (an edge usage of 65535) and
was run again with ``-skip_buffer_removal``, which the flow now uses. The channels run stopped in the
antenna repair after its first detailed route (GRT-0183, heap underflow during 3D maze routing on
``u_core.u_coef_ram3.write_data[34]``). Both are therefore compared at the first detailed route's
checkpoint (``6_2_1_detailed.odb``), before antenna repair and before an ECO round, each renamed by
the final stage and extracted as sign-off extracts (cut resistances, the kit's rules, capacitance
scaled 1.12 / 1 / 0.88 through the SPEF unit) by ``scripts/routed_figures.tcl``, with the clock figures
from ``scripts/clock_tree.sh`` on those SPEFs and the coefficient lengths from
``scripts/coef_net_length.py``. Slew and capacitance misses leave out the output pads' board pins,
as sign-off does.

.. list-table::
   :header-rows: 1

   * - Figure
     - rows
     - channels
     - first routed layout (channels, routed_fill_1)
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route wire length
     - 7.13 m
     - 8.72 m
     -
   * - setup at global route after repair (estimate)
     - -1.24 ns, TNS -183
     - -2.15 ns, TNS -189
     - -0.72 ns (platform parasitics)
   * - routed length, nets at coefficient SRAM pins (1,380)
     - 89,527 um
     - 65,354 um
     - 74,838 um
   * - routed length, every net of the coefficient wrappers
     - 334,641 um
     - 728,011 um
     - 1,019,680 um
   * - setup at slow, WNS / TNS
     - -0.894 / -126.3 ns
     - -2.044 / -113.0 ns
     - -5.130 / -1,168.9 ns
   * - hold at slow / typical / fast
     - 0.064 / 0.050 / -0.038 ns
     - 0.055 / -0.021 / -0.053 ns
     - -0.116 / - / -0.090 ns
   * - slew misses at slow (limit 2.5 ns)
     - 6
     - 118
     - 929
   * - capacitance misses at slow
     - 6
     - 59
     - 340
   * - clk insertion at slow
     - 2.831 ns
     - 3.581 ns
     - 3.623 ns
   * - clk skew at slow / typical / fast
     - 0.590 / 0.418 / 0.327 ns
     - 1.156 / 0.947 / 0.774 ns
     - 1.009 / 0.783 / 0.625 ns
   * - antenna nets after the first detailed route
     - 260
     - 353
     - 391
   * - global route stage / first detailed route
     - 10 min / 103 min
     - 28 min / 107 min
     - 25 min / 59 min (12 threads, alone)

The first routed layout's figures come from its sign-off run and the project's clock check, with the
platform's parasitics in the flow and without propagated clocks in repair; the two trials differ from
it in those fixes as well as in the floorplan.

The rows arrangement wins on every figure but the length of the nets at the SRAM pins themselves.
Those are longer in the rows because the pin registers stand in a band outside the 20 um halo and are
spread by legalization up to 80 um from the pins where the capture column leaves little room, while a
channel holds its registers right at the pins. The wires that matter, between the pin registers and
the logic, are less than half as long: every signal of a channel leaves through its one east mouth,
and the channels' worst slews (up to 4.5 ns on ``u_core.u_coef_ram*.write_data``, ``rdata`` and
``address`` scan inputs and their loads) are those wires. The channel registers are again the latest
clock sinks (``u_core.u_coef_ram1.u_sram/A_CLK`` and its registers), and skew misses the 0.6 ns limit at
every corner; in the rows the SRAM clock pins are the earliest sinks by design, and the skew at slow
(0.590 ns) includes their 0.3 ns lead.

The rows are kept: ``FLOORPLAN=rows`` is the default, and ``scripts/check_floorplan.tcl`` checks that
arrangement and fails on the channel one (runs/check_floorplan_bad_input.rst).

What the trial leaves open on the rows: setup -0.894 ns at slow, on the estimator's path from its state
register through the decode fanout (``u_core.u_estimator.state[1]`` to ``bit_count[4]``), with a chain
of rebuffer cells from placement on it; a hold miss of 0.038 ns at the ``htx_data[2]`` output against
the forwarded clock at fast and 0.011 ns at a capture SRAM data pin; the clock skew at slow within
10 ps of its limit; 260 antenna nets before repair. The chain-free repair, the reset tree and the
diodes at global route came after the trial and were not in it.
