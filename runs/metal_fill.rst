Metal fill from the kit's density rules
=======================================

The GDS stage (``flow/gds.py``) draws metal fill flat in the top cell of ``foggia`` (die 2526 um square,
74 pads, eight SRAMs). On layout ``build/foggia_r2`` the sign-off density deck failed M2.j (global Metal2
31.0% against 35%) and the 800 um window rules M2Fil.h (12 windows), M3Fil.h (2), M4Fil.h (3) and M5Fil.h
(1). The fill aimed every tile of 361 um at 45% with 3 um squares on a grid from the die corner. In the
routed logic the gaps between wires are mostly narrower than a square and its spacing, so those tiles kept
close to their drawn density, and the windows beside pads and SRAMs got nothing extra for the area that
cannot be filled.

Rules
-----

The values come from the SG13G2 Layout Rules, Rev. 0.4, in the PDK.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
     - Section
   * - M1.j, Mn.j / M1.k, Mn.k: global Metal1 to Metal5 density
     - 35% / 60%
     - 5.16, 5.17
   * - MFil.h / MFil.k: Metal(n) and filler coverage of any 800 x 800 um area
     - 25% / 75%
     - 5.18
   * - MFil.a1 / MFil.a2: filler width
     - 1.00 / 5.00 um
     - 5.18
   * - MFil.b, MFil.c, MFil.d: filler space, to Metal(n), to TRANS
     - 0.42, 0.42, 1.00 um
     - 5.18
   * - TM1.c, TM2.c / TM1.d, TM2.d: global TopMetal density
     - 25% / 70%
     - 5.22, 5.25
   * - TM1Fil.a / TM1Fil.a1: TopMetal filler width (TopMetal2 alike)
     - 5.00 / 10.00 um
     - 5.23, 5.26
   * - TM1Fil.b, TM1Fil.c, TM1Fil.d: space, to TopMetal1, to TRANS
     - 3.00, 3.00, 4.90 um
     - 5.23, 5.26
   * - Slt.c: largest metal width without a slit
     - 30.00 um
     - 7.3

The kit's KLayout density deck places its 800 um windows at a step of 400 um from the lower left corner of
the chip, and adds a row and a column that end on the top and right edges, which gives 36 windows on this
die. The chip is the prBoundary if one is drawn, otherwise the EdgeSeal boundary, here the die. A layer's
coverage is its drawing and filler datatypes (0 and 22) less slits (24), read through the whole hierarchy.
Pins (datatype 2) do not count. The pad cells and SRAMs are streamed with their real layouts, so their
metal counts in full, although no fill can go over them. The decks' value table still lists 0.6 um for
MFil.b and 2.0 um for MFil.a1. Neither the main nor the density deck checks these two, and the extra-rules
deck checks them with the document's 0.42 um and 1.00 um. The fill keeps 0.6 um between its pieces and uses
1.0 um as the least width.

Change
------

The fill of Metal1 to TopMetal2 is now set per layer from these rules. The room left by the layer's own
shapes (0.45 um from Metal1 to Metal5, 3.1 um from the top metals) is opened to the least filler width and
cut into pieces of at most 4.8 um (9.0 um for the top metals). The cut lines go first across the layer's
routing direction and then, for pieces that are still too wide, along it. Channels between wires therefore
keep pieces down to 1.0 um wide, where the squares left them empty. Pieces that would break the least width
or space are dropped. As before, fill stays 1 um off the pads and SRAMs on the layers they use and out of
the nofill layers, and it now also keeps 1.05 um (4.95 um on the top metals) from TRANS.

Goals are planned on tiles of about 200 um. Each tile aims at the middle of the layer's global limits
(47.5%). On Metal1 to Metal5, every 800 um window at a 200 um step, which includes the deck's windows, is
then checked against a floor 10 points above the window rule (35%), and the whole die against one 5 points
above the global rule (40%). A window that falls short raises its tiles toward a ceiling 10 points below
the window's most (65%), so windows that contain pads or SRAMs get denser fill in their open part. The top
metals, which have no window rule, use the global limits alone. A tile is brought down to its goal
by shrinking its pieces in 10 nm steps. The log now gives the planned window range:

.. code-block:: text

   gds: Metal2 fill: 21.2% drawn, 19.1% filler in pieces of 1.0 to 4.8 um, 40.3% in all, 800 um windows 28.5 to 45.4% (96 s)
   gds: Metal3 fill: 39.3% drawn, 8.4% filler in pieces of 1.0 to 4.8 um, 47.7% in all, 800 um windows 30.9 to 57.4% (105 s)

Results
-------

Both layouts were streamed from ``build/foggia_r2/6_final.def`` with its views, before by ``flow/gds.py``
as committed (unchanged since de13aa6) and after by the changed script. The figures were measured on the
written GDS by a KLayout script outside the repository that counts and places windows as the density deck
does. On the layout before, it finds exactly the 12, 2, 3 and 1 windows that the sign-off reported.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global before
     - Worst window before
     - Global after
     - Worst window after
     - Densest window after
   * - Metal1
     - 40.6%
     - 36.8% at (1600, 1200)
     - 47.2%
     - 44.3% at (800, 800)
     - 50.0%
   * - Metal2
     - 31.0%
     - 18.2% at (1200, 800)
     - 40.3%
     - 29.3% at (800, 800)
     - 45.0%
   * - Metal3
     - 41.8%
     - 23.0% at (1200, 800)
     - 47.7%
     - 31.4% at (800, 800)
     - 57.7%
   * - Metal4
     - 43.1%
     - 19.8% at (800, 800)
     - 50.8%
     - 38.6% at (1200, 1200)
     - 59.3%
   * - Metal5
     - 43.1%
     - 24.5% at (800, 800)
     - 51.7%
     - 40.0% at (1200, 1200)
     - 60.2%
   * - TopMetal1
     - 45.9%
     - 34.5%
     - 51.0%
     - 46.5%
     - 57.7%
   * - TopMetal2
     - 40.7%
     - 34.5%
     - 47.6%
     - 46.4%
     - 52.1%

Window positions are centres in um. No window is below 25% or above 75% after the change. The worst Metal2
windows lie in the routed logic, where every tile already takes all the fill it has room for. There the
margin of about 4 points is set by the routing, and a denser route would lower it.

As a check on another floorplan, the placed and unrouted layout of an earlier floorplan
(``4_place.def``, die 2522 um) was streamed by the same script. Its global densities are 44.8 to 52.6% on
Metal1 to Metal5, and its windows lie between 41.1% and 60.4%.

The GDS stage took 124 to 140 s in three runs of the changed script on ``foggia_r2`` with four threads,
against 118 s in the log of the layout before. The runs gave the same fill, and the GDS grew from 186 MB to
193 MB.

Not checked
-----------

The sign-off DRC was not run, so the density and fill rules are to be confirmed by it on the next layout.
The fill's widths and spaces follow from how the pieces are made and were not checked by a DRC run. The
effect of the denser fill on coupling capacitance is not in the timing, because extraction does not see
the fill.

Slt.c was read but not run. The fill cannot break it, because its top-metal pieces are at most 9 um wide,
stay 3.1 um from drawn metal, and the rule reads only the drawing datatype. In the DEF of ``foggia_r2`` four
TopMetal2 pad straps are 49.26 um and 54 um wide. The current ``flow/pad_straps.tcl`` draws such straps as
fingers of at most 25 um with 5 um gaps. Every other top-metal wire in that DEF is at most 20 um wide. The
rails of the pad cells are at most 25.5 um (TopMetal1) and 22.5 um (TopMetal2) high, and no top-metal shape
of the pad cells holds a 30 um square. Where fingers join a pad rail or a ring band, the union was not
examined.
