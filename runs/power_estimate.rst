Supply drop and current density, first estimate
================================================

The sign-off command's power and ir checks need extracted wires, so on the placement of commit 25b7716
they stopped (``extraction found no routed net``) after the workload simulation had run (847 us
simulated, activity of every pin written). To have a first reading of the grid and to fix the formats
for scripts/power_grid.py, the same ``analyze_power_grid`` command that the check uses was run by hand
at the typical corner on that placement, with the workload's activity over its sustained window and
placement parasitics, without a clock tree. Every figure here is therefore an estimate.

Core power came to about 16.8 mW (26.7 mW with the pads), against the 75 mW that the grid was sized for.

.. list-table:: At 1.25 times that power
   :header-rows: 1

   * - Rail
     - Drop
     - Share of 1.20 V (limit 2%)
   * - VDD
     - 1.97 mV
     - 0.16%
   * - VSS
     - 3.54 mV
     - 0.30%

.. list-table:: Worst current density, as a share of 70% of the LEF's DC limit
   :header-rows: 1

   * - Element
     - Share
   * - Metal1 follow-pin rail
     - 13.4%
   * - SRAM Metal4 supply pin
     - 9.7%
   * - TopVia1
     - 6.2%
   * - TopMetal1 pad rail beside u_pad_vss_west (7.9 mA over 18 um)
     - 4.2%
   * - TopVia2 at a pad
     - 3.5%
   * - core ring
     - 1.9% or less

The same reading showed that the north and south supply pads had no strap to the core ring, so that
they fed the grid only through the pad ring's own rails (5 to 14% of the current each). Straps for them
were added (flow/pad_straps.tcl, commits 591a152 and 4661d14). Scaled to 75 mW the worst element would
still be the Metal1 rails at about 48% of the margin, with about 1.05% drop, so the grid as sized has
room; the figure that counts is the sign-off command's on the routed layout, which has not run yet.
