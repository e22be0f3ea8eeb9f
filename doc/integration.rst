Integration notes
=================

Foggia-MPC is delivered as a complete chip, the level ``foggia`` with its 74-pad ring. These notes are for the board and for the host firmware. The pads, packets and registers are specified in the interface chapter.

Supplies
--------

The core runs from VDD at 1.2 V (1.08 V to 1.32 V) through six VDD and six VSS pads: two pairs each on the north and south sides and one pair each on the east and west sides. The pad ring runs from IOVDD at 3.3 V through three IOVDD and three IOVSS pads on the west, south and east sides. Every supply pad must be bonded, because the static drop and the current density of the core grid were sized with all twelve core pads feeding the ring.

Clocks
------

``clk`` is a 100 MHz clock at the southwest corner and ``hclk`` a 25 MHz clock from the host on the north side. The two are asynchronous. The chip drives the sigma-delta modulators with ``mod_clk0`` (axes 0 and 1) and ``mod_clk1`` (axes 2 and 3) at clk/5, and returns ``hclk`` as ``htx_clk`` with the transmit data. The modulators must present each bit between 2 ns and 22 ns after the rising edge of their clock at the chip's pad.

Bring-up sequence
-----------------

1. Hold ``rst_n`` and ``hrst_n`` low for at least 8 cycles of their clocks with both clocks running, and keep ``test_mode`` and ``scan_en`` low.
2. Release both resets. Every axis is disabled and every gate output is low.
3. Read ``ID``. Load the sine table and the candidate table of each axis, and a coefficient bank, through write packets, and read them back. The tables survive both resets, so this is needed after power-up only.
4. Set the bounds, ``RLS_CFG``, ``EXC_FLOOR``, ``LAMBDA`` and ``DEADTIME``. Select the loaded bank with ``BANK_SEL``.
5. Start sending reference packets for every axis at every sample, with the strobe number taken from the status packets.
6. Set ``AXIS_EN``, then ``EST_EN`` and ``PUBLISH_EN`` as needed.

References must arrive at every strobe. An axis whose references stop for ``WATCHDOG`` strobes is disabled with its gates low and ``fault_n`` low.

Faults
------

``trip_n[a]`` low turns off every switch of axis a within four clk cycles and latches. ``fault_n`` goes low for a trip or for lost references. The host clears a fault with ``FAULT_CLEAR`` and enables the axis again with ``AXIS_EN``. A trip that is still present when the clear is written is kept.

Test mode
---------

With ``test_mode`` high, ``hrx_data[3:0]`` are the scan inputs and ``htx_data[3:0]`` the scan outputs of four chains, ``scan_en`` selects shift, and both clocks run at up to 25 MHz. The reset pads drive the reset trees directly in test mode, so the tester must hold ``rst_n`` and ``hrst_n`` high while shifting.
