Floorplan check on a bad input
==============================

The floorplan check follows the rows arrangement of the SRAMs (``FLOORPLAN = rows``). Besides
utilization, halos, pads, routing layers and scan chains, it checks the two coefficient rows along the
top and bottom core edges, the capture column on the right edge, a soft blockage over each capture
channel, no blockage in a row gap, and the coefficient SRAMs' pin registers in front of their pin edges.
It was run with ``scripts/check_floorplan.tcl`` as revised in the working tree of commit df35edc, on two layouts built from
the same netlist with the working tree's ``flow/floorplan.tcl`` and ``flow/place.tcl``, and on inputs
that must fail.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Rows layout, ``build/trial_rows`` (``FLOORPLAN = rows``)
     - all nine checks pass, in 9 s
   * - Channel layout, ``build/trial_channels`` (``FLOORPLAN = channels``)
     - coefficient_rows, capture_column and pin_registers fail, exit code 1
   * - The rows layout with one north-row SRAM mirrored, the clk and rst_n pads swapped and the
       blockage over the upper capture channel removed
     - keep-outs, pads, coefficient_rows and pin_registers fail, exit code 1
   * - The stand-in core, whose cells fill 17.3% of the free core
     - utilization fails, exit code 1 (earlier version of the check, not repeated)
   * - A database that does not exist
     - the script stops with an error, exit code 1

Each layout was checked from the repository with::

   BUILD=build/trial_rows openroad -no_init -exit scripts/check_floorplan.tcl

The check that came before it, written for the channels, gives the opposite verdicts on the same two
databases.

.. list-table::
   :header-rows: 1

   * - Layout
     - Check for the channels
     - Check for the rows
   * - Rows
     - macros fails (two coefficient SRAMs off the left edge, capture pairs off the top and bottom edges)
     - all pass
   * - Channels
     - all pass
     - three checks fail

Channel layout
--------------

The coefficient SRAMs stand in two facing pairs at the left edge and the capture pairs in the corners,
so the check printed::

   PASS utilization
   PASS keep-outs
   PASS pads
   PASS macros
   FAIL coefficient_rows
     u_core.u_coef_ram1.u_sram is MX, not R0: its pins do not face the logic
     u_core.u_coef_ram1.u_sram is not flush with the top core edge (top at 1904.72 um, edge at 2173.50 um)
     u_core.u_coef_ram1.u_sram does not stand east of u_core.u_coef_ram0.u_sram
     u_core.u_coef_ram2.u_sram is R0, not MX: its pins do not face the logic
     u_core.u_coef_ram2.u_sram is not flush with the bottom core edge (bottom at 1663.16 um, edge at 347.76 um)
     u_core.u_coef_ram3.u_sram is not flush with the bottom core edge (bottom at 1394.38 um, edge at 347.76 um)
     u_core.u_coef_ram3.u_sram does not stand east of u_core.u_coef_ram2.u_sram
   FAIL capture_column
     u_core.u_capture_ram2.u_sram and u_core.u_capture_ram1.u_sram stand 359.90 um apart, not back to back (4 to 40 um)
     the capture column leaves -1434.18 um to the south row and -387.56 um to the north row, less than two halos
   FAIL pin_registers
     7 of 139 registers of u_core.u_coef_ram0 lie outside (290.88, 1954.72) to (1195.36, 2054.72), first u_core.u_coef_ram0.rdata\[60\]$_DFF_P_ at (1081.92, 1954.26)
     11 of 139 registers of u_core.u_coef_ram1 lie outside (290.88, 1904.72) to (1195.36, 2004.72), first u_core.u_coef_ram1.rdata\[56\]$_DFF_P_ at (1081.92, 2007.18)
     2 of 139 registers of u_core.u_coef_ram2 lie outside (290.88, 1563.16) to (1195.36, 1663.16), first u_core.u_coef_ram2.write_data\[53\]$_DFFE_PP_ at (1115.52, 1561.14)
     2 of 139 registers of u_core.u_coef_ram3 lie outside (290.88, 1513.16) to (1195.36, 1613.16), first u_core.u_coef_ram3.write_data\[52\]$_DFFE_PP_ at (1115.52, 1621.62)
   PASS routing_layers
   scan chain lengths: 558 3116 3116 3116
   PASS scan_chains
   check_floorplan: 3 failed

The negative spaces of the capture column mean that it overlaps the coefficient SRAMs in height. The
pin registers fail because the 150 um channels hold them up to 129 um from the pin edge, beyond the
100 um band of the rows.

Mutated database
----------------

The third input is made from the rows layout and checked with::

   BUILD=build/trial_rows BAD_INPUT=/var/cache/foggia/fpcheck/bad_input.odb \
     openroad -no_init -exit tests/cases/check_floorplan_bad_input.tcl
   BUILD=build/trial_rows PLACED_DB=/var/cache/foggia/fpcheck/bad_input.odb \
     openroad -no_init -exit scripts/check_floorplan.tcl

which printed::

   PASS utilization
   FAIL keep-outs
     no soft blockage over the channel between u_core.u_capture_ram0.u_sram and u_core.u_capture_ram1.u_sram
   FAIL pads
     west: rst_n clk {trip_n[0]} {trip_n[1]} {trip_n[2]} {trip_n[3]} mod_clk0 {mod_data[0]} ...
   PASS macros
   FAIL coefficient_rows
     u_core.u_coef_ram1.u_sram is MX, not R0: its pins do not face the logic
   PASS capture_column
   FAIL pin_registers
     139 of 139 registers of u_core.u_coef_ram1 lie outside (1135.68, 2173.50) to (2040.16, 2273.50), first u_core.u_coef_ram1.address\[0\]$_DFFE_PP_ at (1200.48, 2014.74)
   PASS routing_layers
   scan chain lengths: 558 3116 3116 3116
   PASS scan_chains
   check_floorplan: 4 failed

The mirrored SRAM turns its pins to the pad ring, so its band lies beyond the top core edge and none of
its registers are in it. The earlier mutation turned an SRAM to MY, which only the general orientation
test of the macros check still catches, and was replaced by the mirror that the rows check must see.

A copy of the rows layout with a blockage in the north row gap, the capture column moved up two rows, the
south row gap widened by 30 um and capture axis 2 turned to MX was also checked. It failed with
``a blockage lies in the gap between u_core.u_coef_ram0.u_sram and u_core.u_coef_ram1.u_sram``,
``the capture column is not centred between the rows: 68.04 um below, 50.30 um above``, ``2 rows between
the halos of the capture column and the north row, expected at least 4``, ``the south row gap is 90.32 um,
not 40 to 80 um`` and ``u_core.u_capture_ram2.u_sram is MX, not R0: its pins do not face its channel``.
That copy was made by hand and is not kept in ``tests/cases/``.

Not checked
-----------

``make check-floorplan`` was not run, because ``build/foggia`` has not been rebuilt with the rows
floorplan. The stand-in core was not checked again, since the utilization check is unchanged.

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

Frozen outline
--------------

From commit ``e4d856e`` the utilization test also requires the frozen core of 1,824.00 x 1,825.74 um and
allows at most 53%, since release 1.2's gated netlist fills that core to 50.4%. Both databases below were
built by ``make place`` from the same gated netlist (commit ``9eea44a``'s RTL) and checked with
``BUILD=DIR openroad -no_init -exit scripts/check_floorplan.tcl`` at ``e4d856e``.

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``flow/floorplan.tcl`` before ``abaaf80``, which sized the core from the netlist's cell area: die
       2,508 um, core 1,804.80 x 1,806.84 um
     - utilization ("the core is 1804.80 x 1806.84 um, not the frozen 1824.00 x 1825.74 um"),
       capture_column (2 rows between the halos, at least 4 expected) and pin_registers (6 and 9 of 143
       registers of the two eastern coefficient SRAMs outside their bands) fail, exit code 1
   * - ``flow/floorplan.tcl`` at ``abaaf80`` (frozen core, die 2,526 um, utilization 50.4%)
     - all nine checks pass
