Supply pads that abut
=====================

The kit's DRC deck was run on a small layout of pad pairs before the width of the filler between supply
pads was fixed. Each pair was placed unrotated, and markers were counted where they touch the joint
(x from 70 to 95 um). The main rule tables were run (``run_drc.py --no_density --mp=4``); the run of the
extra rules was stopped after the tables had finished.

.. list-table::
   :header-rows: 1

   * - Pair
     - Markers at the joint
     - Rules
   * - sg13g2_IOPadVdd abutting sg13g2_IOPadVss
     - 4473
     - Cnt.b 2356, TV2.b 1028, TV2.a 308, V1.b 276, TV1.a 128, Cnt.g2 108, V2.b 107
   * - sg13g2_IOPadVdd, sg13g2_Filler200 (1 um), sg13g2_IOPadVss
     - 0
     -
   * - sg13g2_IOPadVdd, sg13g2_Filler1000 (5 um), sg13g2_IOPadVss
     - 0
     -
   * - sg13g2_IOPadIn abutting sg13g2_IOPadVdd
     - 0
     -
   * - sg13g2_IOPadIn abutting sg13g2_IOPadIn
     - 0
     -
   * - sg13g2_IOPadIOVdd abutting sg13g2_IOPadIOVss
     - 0
     -
   * - sg13g2_IOPadVss abutting sg13g2_IOPadIOVss
     - 0
     -

A VDD pad beside a VSS pad shorts cuts and vias of the two cells at their common edge. One micron of
filler clears every marker at the joint. The floorplan therefore keeps a 1 um gap, filled by
``place_io_fill``, between any two supply pads, whichever nets they carry. The side with the most pads
(west, with three such gaps) then needs 1603 um between the corner cells.

Not checked: the pairs in the orientations of the north, east and west rows, and the extra rules.
