Floorplan, clocking and power
=============================

The chip is one flat level. Its outline follows from the synthesized cell area and the macro arrangement below, and is fixed at RTL freeze.

Outline
-------

Utilization is the standard-cell area at the floorplan, with every flop already its scan twin, over the core area less the macros' area. It starts at 52%.

========================================  ==================  ===============================
Figure                                    Plan                Flow (LANES = 5, commit 00797d9)
========================================  ==================  ===============================
logic cells at synthesis                  about 31,000        76,129
cell area at the floorplan, scan flops    0.73 mm2            1.240 mm2
SRAM area                                 0.93 mm2            0.933 mm2
core                                      about 1.54 mm       1821.60 x 1821.96 um
die                                       2.24 mm             2522 um
========================================  ==================  ===============================

Twenty pads a side at the 80 um pitch, with 180 um corner cells, the 70 um bond pads and the 70 um seal-ring offset, need a die of 2,243 um. The core that the cells need at 52% is larger, so the core and not the pads sets the die, and the pads of each side are spread evenly along their row. A 1 um filler separates supply pads that would otherwise abut, because the kit's supply pads break its spacing rules when they touch.

Macros
------

The SRAMs are unrotated or mirrored about the x axis only, lie on the manufacturing grid, and keep a halo of 20 um where they face logic. Their pins are all on one long edge.

* The four coefficient SRAMs (784 x 119 um) sit flush with the top and left core edges as two facing pairs, axis 0 over axis 1 and axis 2 over axis 3, the lower SRAM of each pair mirrored so that both face a 100 um channel that holds their pin registers. The block is about 784 x 675 um and opens east to the logic and west towards the modulator pads.
* The capture SRAMs of axes 0 and 1 (417 x 336 um) sit flush with the top and right edges as a facing pair around a 60 um channel, and those of axes 2 and 3 likewise at the bottom right.
* Soft placement blockages cover the channels, so that the placer leaves them to the registers that serve the SRAMs.

The host link and register file are placed under the north host pads, the decimators near the west pads, the predictor near the coefficient block, the lanes and argmin tree in the middle of the logic, and the gate drives near the south and east pads. These places come from the placer, led by the pads and macros; no region constraint is used.

Clocks
------

==========  ===================================  ===============  ===============
Clock       Source                               func             shift
==========  ===================================  ===============  ===============
clk         pad at the southwest corner          10 ns            40 ns
hclk        pad on the north side                40 ns, async     40 ns
mod_clk0/1  clk/5, generated on the output pads  50 ns            200 ns
htx_clk     hclk forwarded to its pad            40 ns            40 ns
==========  ===================================  ===============  ===============

Setup uncertainty is 0.3 ns on clk and the modulator clocks and 1.2 ns on hclk and htx_clk; hold uncertainty is 0.05 ns. The clock tree is to be built with a buffered trunk from the clk pad to the centroid of the sinks, with insertion of at most 3.5 ns from the pad and skew of at most 0.6 ns, the SRAM clock pins balanced against their pin registers. It does not exist yet.

Timing exceptions
-----------------

============================================  ===============================================================
Exception                                     Reason and proof
============================================  ===============================================================
mod_data to clk, multicycle 4 setup, 3 hold   the capture registers load four edges after the modulator clock rises; the testbench moves the data at random inside the 2 to 22 ns window and checks every decimator output
gate_h, gate_l, fault_n, multicycle 2 and 1   the output registers load only on even cycles; the testbench asserts that no such output changes in consecutive cycles
clk and hclk crossings, max delay 10 ns       Gray pointers and flags through two-flop synchronizers, with hold false
rst_n, hrst_n, trip_n, max delay 10 ns        asynchronous inputs into synchronizers
scan data pins in func                        scan enable is held low, so the first register of each chain ignores its scan input
============================================  ===============================================================

Power grid
----------

A ring of 10 um on TopMetal1 and TopMetal2 joins the twelve core supply pads. Straps of 6 um at a 60 um pitch run north-south on TopMetal1 and east-west on TopMetal2 over the whole core, SRAMs included, and Metal1 follow-pin rails join TopMetal1. Over each SRAM, Metal5 straps of 4 um at a 20 um pitch cross its Metal4 supply pins and join TopMetal1. This first sizing rests on an estimated 75 mW (1.25 times the top of a 40 to 60 mW estimate) and is an estimate: it is redone from the measured peak power of the workload run, and the ring is to be widened beside each pad, where the current density limit binds first.
