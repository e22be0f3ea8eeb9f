Timing-driven placement of the full design
==========================================

The first placement of the full RTL (88,452 logic cells, LANES = 6) ran ``global_placement
-timing_driven`` straight from the floorplan. OpenROAD stopped in its first timing-driven iteration,
after its own electrical repair::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO RSZ-0038] Inserted 8156 buffers in 1695 nets.
      Iter   |    Area   | Removed | Inserted |   Pins
   stl_vector.h:1130: ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   11# rsz::Resizer::findResizeSlacks(bool)
   12# gpl::TimingBase::executeTimingDriven(bool)

The stand-in core had placed with the same scripts and constraints, so the trigger lies in the size or
structure of the real netlist. These attempts were made, each from the same power-grid database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - As above, 8 threads
     - assertion after 8,156 buffers
   * - ``-keep_resize_below_overflow 0`` (virtual repair only)
     - same assertion
   * - Clock nets and gated clocks set dont_touch
     - same assertion
   * - Without the forwarded clock htx_clk in the constraints
     - same assertion
   * - One thread
     - same assertion, so no race
   * - Wirelength-driven pass, ``repair_design``, then ``-timing_driven -skip_initial_place``
     - completes on this netlist; the timing-driven iteration keeps 12,460 buffers and reports a
       worst slack of +0.25 ns
   * - The same sequence on the next netlist (LANES = 5, 76,244 cells)
     - same assertion, after the resizer inserted 17 buffers

The fault therefore follows the netlist and not the order of the steps, and no setting of the
timing-driven mode avoids it. Placement is now driven by wire length, and timing is repaired at the
slow corner once the cells are legal (``repair_timing -setup`` between two detailed placements). On
the first netlist this sequence took 9 min 37 s for the repair and gave:

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
   * - Wirelength-driven placement, repair_design, detailed placement
     - -9.56
     - -13,208.48
   * - After repair_timing
     - -1.14
     - -883.35
   * - After the second detailed placement
     - -1.91
     - -970.63

Before repair, most of the miss lay on long chains of sg13g2_buf_1 that repair_design had put on the
predictor's axis select. Timing-driven placement stays open until the tool is mended or the trigger is
found.

A second fault of the timer was seen on the way: ``report_checks -through`` the hclk pad's output stops
with a segmentation fault in ``sta::Genclks::copyGenClkSrcPaths`` while htx_clk is defined. Reports
without ``-through`` are unaffected, and no flow script uses it.
