Flow scripts on a stand-in core
===============================

Before the core's RTL elaborated, the stages were run on a stand-in core of 17,298 logic cells with the
real pad ring, the eight SRAMs, four clock gates, two reset synchronizers and both clock domains. The
stand-in was never part of the repository, and none of its figures describe the design.

SRAM output capacitance
-----------------------

The first timing-driven placement stopped at once::

   [ERROR RSZ-0169] Max cap for driver u_core.gen_axis\[3\].u_axis.u_coef_ram/A_DOUT[9] of type
   RM_IHPSG13_1P_256x64_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter input cap is 0.001pF

The flow platform's copy of the 256x64 Liberty states ``max_capacitance : "6.4e-14"`` on the outputs,
a value in farads, while the file's unit is the picofarad. The kit's own copy of the same view states
``0.064``, and its LEF is identical to the platform's. The flow reads every SRAM view from the kit
since then. The 1024x32 macro exists only in the kit.

Scan inputs in functional mode
------------------------------

Once the chains were stitched, the functional mode showed a setup miss of 8.56 ns::

   Startpoint: hrx_data[1] (input port clocked by hclk)
   Endpoint: u_core.gen_axis[1].u_axis.gate_l[0]$_DFFE_PN0P_
   Path Group: path delay
     16.000   16.000 v input external delay
     17.889   ... u_core.gen_axis[1].u_axis.gate_l[0]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
     10.000   10.000   max_delay
     -8.560   slack (VIOLATED)

The pins hrx_data[1] to hrx_data[3] enter chains 1 to 3, whose registers are clocked by clk, so the path
counts as an hclk to clk crossing and gets its 10 ns bound. The kit's scan flops check SCD whatever SCE
is, so the case analysis on scan_en does not remove the path. The functional constraints then declared
those three pins false to the SCD pins. Early sign-off later rejected that false path as an unbounded
crossing, and the constraints now disable the SCD checks of the three registers instead (see the record
of the early sign-off run). Chain 0 enters on hrx_data[0] and holds hclk registers, so its entry stays
timed.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst hold, ideal clocks (ns)
   * - Before
     - -8.56
     - -24.57
     - -0.48
   * - After
     - +0.52
     - 0.00
     - -0.43

Chain lengths
-------------

The first split of the clk registers gave chains of 435, 435 and 433 registers, which the floorplan check
rejected as unbalanced. Chains 1 to 3 are now cut at i N / 3, which gave 434, 434 and 435.

Not checked on the stand-in: routing, clock tree, hold repair and any scan simulation.
