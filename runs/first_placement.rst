First placement of the full RTL
===============================

``make ci-flow`` ran the whole flow on the RTL with LANES = 5 and clock gates on the datapath (76,129
logic cells), then the floorplan check. Timing is at the slow corner (slow_1p08V_125C for cells, SRAMs and pads) in the functional mode,
with 5% derates early and late on cells and nets, the SDC's uncertainties, the platform's RC per unit
length and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Command
     - Time
     - Result
   * - Synthesis
     - ``make synth``
     - 3 min 45 s
     - 76,129 logic cells, 1,095,771 um2
   * - Floorplan
     - ``make floorplan``
     - 17 s
     - die 2522 um, core 1821.60 x 1821.96 um, 52.0%, 74 pads, 8 SRAMs
   * - Power grid
     - ``make pdn``
     - 30 s
     - every VDD and VSS shape connected (PSM-0040)
   * - Global placement
     - ``make place``
     - 1 min 12 s
     - wirelength-driven, 476 iterations
   * - Scan, repair, legal placement
     - ``make place``
     - 6 min 11 s
     - 4 chains (558, 3116, 3117, 3117), 7,193 buffers from repair_design, 324 from repair_timing
   * - Floorplan check
     - ``make check-floorplan``
     - 18 s
     - all six checks pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells after placement
     - 83,590 (7,459 buffers)
   * - Standard-cell area
     - 1,305,827 um2 (1,239,709 at the floorplan)
   * - Cells and SRAMs over the core
     - 67%
   * - WNS, setup
     - -0.61 ns
   * - TNS, setup
     - -5.09 ns
   * - Worst hold, ideal clocks
     - -0.63 ns

The worst setup path runs in the estimator, from its state register through a select of 1.8 ns and a
chain of rebuffered nets to ``adder_b[13]``. repair_timing started from -10.88 ns (TNS -6,248 ns) and
stopped with RSZ-0062 on 58 endpoints. Two runs on this netlist gave the same figures. The RTL just
before it (76,434 cells, without the datapath clock gates) ended at -0.12 ns (TNS -1.69 ns) with the
same scripts.
The worst hold miss is the 0.905 ns hold time of the coefficient SRAMs' A_DIN pins at the slow corner,
which hold repair after the clock tree must cover.

Not run yet: the clock tree, hold repair, routing, the shift mode's slack and the fast corner.
