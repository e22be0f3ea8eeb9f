First sizing of the power grid
==============================

The grid was sized before any power figure existed, from an estimate of 40 to 60 mW for the core at
100 MHz. The sizing takes the top of that range and the factor of 1.25 that the requirements put on the
drop, so 75 mW, or 62.5 mA on each rail at 1.2 V. It is redone from the measured peak power once the
workload has run on the routed design.

Limits
------

Current limits are the technology LEF's DCCURRENTDENSITY, used at 70%:

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - At 70%
   * - Metal1
     - 1 mA/um
     - 0.7 mA/um
   * - Metal4, Metal5
     - 2 mA/um
     - 1.4 mA/um
   * - Via4
     - 0.4 mA a cut
     - 0.28 mA
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
   * - TopVia2
     - 10 mA a cut
     - 7 mA
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um

The static drop may be 2% of 1.2 V (24 mV) at 75 mW, which is 1.6% (19.2 mV) at 60 mW.

Ring
----

Six pads feed each rail, so a pad carries 10.4 mA on average. Every pad cell also carries the core
supplies as rails along the pad ring (TopMetal1, Metal5 and Metal4, 18 um each), and pdngen joins the
core ring to those rails with a 13 um TopMetal2 strap at about every pad. Current from a supply pad
therefore spreads along the pad ring before it enters the core ring. The estimate below leaves that
path out. On the first floorplan of the full RTL
(core 1868 x 1871 um, ring 7479 um long) the VDD pads sit 320 to 1854 um apart along the ring, and the
pad with the longest stretch on either side feeds (1854 + 1534) / 2 / 7479 of the core, 14.2 mA. Beside
that pad, 10 um of TopMetal1 carry 1.4 mA/um, a seventh of the limit.

The straps draw their current from the ring about evenly, 62.5 mA / 7479 um = 8.4 uA/um. Between two feed
points d apart the drop at the middle is i r d^2 / 8, with r the ring's resistance per micron. At
d = 1854 um and 10 um of TopMetal1 (0.021 ohm a square, r = 2.1 mohm/um) that is 7.5 mV, and 5.2 mV on
TopMetal2 (0.0145 ohm a square). The straps, which also carry current along the edge, make this an upper
bound.

Straps
------

TopMetal1 runs north to south and TopMetal2 east to west, each 6 um wide, a VDD and a VSS strap every
60 um. The mesh's sheet resistance in one direction is then 0.021 x 60 / 6 = 0.21 ohm a square on
TopMetal1. For straps fed at both ends across L = 1870 um at 62.5 mA over 3.5 mm2 (J = 1.8e-8 A/um2),
the drop at the middle is J p (R / w) L^2 / 8 = 1.8e-8 x 60 x 0.0035 x 1870^2 / 8 = 1.7 mV on one layer
alone, and less with the second layer across it. Each strap carries at most J p L / 2 = 1 mA, which is
0.17 mA/um.

Rails and memories
------------------

The Metal1 rails (0.44 um) join TopMetal1 every 60 um on each net, so a rail carries at most
J x 3.78 um x 30 um = 2 uA, far under its 0.31 mA. The via stack at each join carries the same.

Over each SRAM, Metal5 straps of 4 um, a VDD and a VSS strap every 20 um, cross the Metal4 supply
pins. At 20 um every SRAM gets straps of both nets over its periphery pins (VDD!, 0 to 38.8 um from its
pin edge) and its array pins (VDDARRAY!, 45.5 um to the far edge). A 4 um strap carries 5.6 mA at 70%,
more than a whole SRAM is expected to draw.

Result
------

.. list-table::
   :header-rows: 1

   * - Part
     - Width and pitch
     - Estimated drop at 75 mW
   * - Ring, TopMetal1 and TopMetal2
     - 10 um each net, 3 um apart, 4 um from the core
     - at most 7.5 mV
   * - Straps, TopMetal1 and TopMetal2
     - 6 um, 60 um pitch, nets 30 um apart
     - 1.7 mV
   * - Rails and via stacks
     - 0.44 um Metal1, joined every 60 um
     - under 0.1 mV
   * - Total
     -
     - about 9 mV, 0.8% of 1.2 V (limit 2%)

These are hand estimates on an assumed power, not an analysis. check_power_grid found every shape of VDD
and VSS connected (PSM-0040). The ring is of equal width along the whole core, sized for the stretch
beside the busiest pad; it is not yet widened locally beside the pads. Not done yet: an IR analysis
with measured power, and the current density of each segment and via from that analysis.
