Floorplan check on a bad input
==============================

The floorplan check was run on three inputs that must fail, besides the placed design of the full RTL
on which it passes.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Placed design of the full RTL (LANES = 5), ``make check-floorplan``
     - all six checks pass, in 18 s
   * - The same design with one coefficient SRAM turned to MY and the clk and rst_n pads swapped
     - pads and macros fail, exit code 1
   * - The stand-in core, whose cells fill 17.3% of the free core
     - utilization fails, exit code 1
   * - A database that does not exist
     - the script stops with an error, exit code 1

The second input is made by ``openroad -exit tests/cases/check_floorplan_bad_input.tcl`` from
``build/foggia/4_place.odb`` and checked with::

   PLACED_DB=build/foggia/bad_input.odb openroad -no_init -exit scripts/check_floorplan.tcl

which printed::

   PASS utilization
   PASS keep-outs
   FAIL pads
     west: rst_n clk {trip_n[0]} {trip_n[1]} {trip_n[2]} {trip_n[3]} mod_clk0 {mod_data[0]} ...
   FAIL macros
     u_core.u_coef_ram3.u_sram is MY
   PASS routing_layers
   scan chain lengths: 558 3116 3117 3117
   PASS scan_chains
   check_floorplan: 2 failed

The stand-in gave ``FAIL utilization 17.3% (cells 241771 um2, core 2330263 um2, macros 933453 um2)``.

The first version of the check took 8 minutes on the full design, because each register's clock was
traced by scanning every pin of the 9,000-load clock net. It now asks each net for its driver, and
checks each cell once against all halos.

Constraint checks of the flow
-----------------------------

The placement stage stops on a constraint that matches nothing and on an unconstrained endpoint. Both
were tried on the global placement of the full design with a copy of the functional constraints. One
copy adds ``set_false_path -to [get_ports gate_hh*]``::

   read_constraints failed: constraints/../../../tmp/bad_names.sdc:
   [WARNING STA-0366] port 'gate_hh*' not found.
   [WARNING STA-0473] no valid objects specified for -to.

The other leaves out the gate-drive file, so the gate and fault outputs have no output delay::

   check_constrained failed: unconstrained: {output_delay fault_n} {output_delay gate_h[0]} ...

An unconnected supply pin and an illegal macro stop the flow through the placement stage's own check
and the floorplan check above; neither was provoked on purpose.
