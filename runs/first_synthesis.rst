First synthesis of the full RTL
===============================

The core's RTL first elaborated with LANES = 6 and was synthesized flat at the slow corner
(``make synth``), then floorplanned at 52% (``make floorplan``). The RTL was still changing between
runs, so the rows below are five versions of it, the last three with LANES = 5.

.. list-table::
   :header-rows: 1

   * - Run
     - Logic cells
     - Logic area (um2)
     - Flops
     - ABC buffers
     - Synthesis time
   * - First elaboration
     - 89,021
     - 1,200,851
     -
     - 96,456
     - 3 min 44 s
   * - Next version
     - 88,452
     - 1,184,079
     - 9,751
     - about 97,000
     - about 4 min
   * - LANES = 5
     - 76,244
     - 1,097,141
     -
     -
     - 3 min 11 s
   * - LANES = 5, later version
     - 76,434
     - 1,101,917
     - 9,908
     -
     - 2 min 44 s
   * - LANES = 5, clock gates on the datapath
     - 76,129
     - 1,095,771
     - 9,908
     -
     - 3 min 45 s

Logic cells leave out ABC's buffers, ties, pads and macros, since the floorplan removes those buffers
(RSZ-0026, 97,171 removed) and repair puts back only what the layout needs. The plan expected about
31,000 cells and 0.73 mm2 of cells, and the locked size check allows 1.5 times 62,000, so 93,000. The
first version came close to that bound at nearly three times the plan, and LANES = 5 leaves two and a
half times the plan.

Floorplan
---------

With LANES = 6 and every flop swapped for its scan twin (sg13g2_sdfrbpq_1, 64 um2 against 49), the
cells take 1,325,744 um2. At 52% of the core less the SRAMs (933,453 um2), the core is 1866.72 x 1867.32 um
(51.9%), and the die 2568 um square. The die is no longer set by the pads: twenty pads a side would
need 2243 um, and the pads are spread evenly along the longer rows. In the northeast and southeast
the capture pairs leave about 400 um between them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - LANES = 6
     - LANES = 5
   * - Logic cells
     - 31,000
     - 88,452
     - 76,129
   * - Core
     - 1.54 mm
     - 1.867 mm
     - 1.822 mm
   * - Die
     - 2.24 mm
     - 2.568 mm
     - 2.522 mm
   * - Utilization at the floorplan
     - 52%
     - 51.9%
     - 52.0%

The floorplan stage derives the sizes from the netlist. The pads set a die of
2 x (70 + 70 + 180) + 20 x 80 + 3 x 1 = 2243 um (bond pad, seal-ring offset and pad depth on both sides,
twenty pads, and a 1 um filler between the three pairs of supply pads on the west side), rounded up
to 2244 um. The capture SRAMs set the smallest core, 2 x (2 x 336.46 + 60) + 2 x 20 + 20 = 1525.84 um
(two pairs with their 60 um channels, their 20 um halos and a 20 um gap). Utilization sets the core
side to sqrt(cells / 0.52 + SRAMs), rounded up to the 0.48 um sites across and the 3.78 um rows up.
The larger of these wins, and the die keeps 30 um between core and pads for the ring.

With LANES = 5 and the datapath clock gates the cells take 1,239,709 um2 with scan, and the core is
1821.60 x 1821.96 um (52.0%) in a die of 2522 um. The cell count must come down further, through the
RTL, before the outline is fixed. Until then the core and die follow the synthesized area.
