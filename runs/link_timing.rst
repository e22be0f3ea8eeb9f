Host link timing sweep
======================

The interface gives two figures for the host link that had not been stated: how long before a strobe a packet must be taken for its command to act at that strobe, and how long after a reset a packet can still be discarded. ``scripts/link_timing.sh`` measures both on the RTL of commit ``1f4161d`` by sweeping the phase of hclk against clk, 1 ns apart for the strobe and 2 ns apart for the resets, with the reset orders and gaps listed below.

.. code-block:: text

   command        latest miss  earliest hit  (clk cycles from the push edge to the strobe's copy edge)
   write of LAMBDA      3.95         4.05
   ARM of CAPTURE_0     4.95         5.05
   reference            3.95         4.05

   both, rst_n last, 260        4.74         5.54
   rst_n, 0                     2.24         3.04
   latest whole packet discarded: 4.74 hclk cycles after the release
   link timing: PASS

A write, ``CTRL`` and a reference pass the pointer synchronizer, the command register and one execute cycle before the strobe's copy edge, and an ARM needs one more cycle to set BUSY in the capture controller. A reset of hrst_n alone ends its handshake before any whole packet can complete, since a read needs nine hclk cycles after the second edge that samples ``hrx``. The longest window follows a reset of both domains with rst_n released 200 to 300 ns after hrst_n. Each synchronizer can take one more cycle of its clock in silicon, so the interface states 5 and 6 clk cycles and 8 hclk cycles.

A packet that starts before the second hclk edge after hrst_n rises loses its first nibbles and, once the handshake has ended, is counted as a format error. The interface therefore requires that no packet starts before that edge.

The check failed as it should on ``tests/cases/link_timing_bad/``, a write that took effect 3 cycles before the strobe after one that missed at 4 (``write of LAMBDA: a hit before the latest miss``, ``link timing: FAIL``).
