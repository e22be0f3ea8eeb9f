Global-route layer derating and detailed-route time
===================================================

The detailed route of the rows trial (trial_rows, layer derating 0.3, 0.2, 0.1 and 0.1 on Metal2 to
Metal5) took 103 minutes at 8 threads. Its first pass ended with 52,009 violations and the next two with
28,345 and 26,436, each pass 21 to 26 minutes. The global route beneath it had put nearly all wire on
the two lower layers:

.. list-table:: Global route of the same placement (build/foggia, clock-tree database of 21 December)
   :header-rows: 1

   * - Derating (Metal2, 3, 4, 5)
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Wire (m)
     - Overflow
   * - 0.3, 0.2, 0.1, 0.1
     - 38.9%
     - 33.2%
     - 15.5%
     - 5.9%
     - 7.23
     - 0
   * - 0.65, 0.5, 0.15, 0.15
     - 47.4%
     - 41.2%
     - 29.6%
     - 16.5%
     - 7.55
     - 0

The figures are the share of each layer's derated capacity in use, from the global router's final
congestion report (GRT-0096). The stronger derating halves the capacity of Metal2 that the global
router may fill and moves the long wires to Metal4 and Metal5, for 4% more wire.

Timing decided against it. On the clock-tree database of the next flow run (setup -0.26 ns at
placement, runs/cts_legalization.rst), the global route with the stronger derating needed 17 extra
iterations to clear its overflow, ended with none (Metal2 to Metal5 at 47.4%, 41.4%, 30.0% and 17.1%,
7.63 m), and read setup at -5.59 ns before its repair. The same database routed with the old derating
(4 threads, outside the flow) read -1.24 ns (TNS -786 ns)::

   ADJ 0.65 0.5 0.15 0.15   worst slack max -5.59   (flow run, global route stage)
   ADJ 0.3 0.2 0.1 0.1      wns -1.238 tns -785.8   (same database, scratch session)

The flow keeps 0.3, 0.2, 0.1 and 0.1 (flow/grt.tcl). Detailed routing time is met instead with 12
threads in the routing stage. Whether a derating between the two keeps the timing and shortens the
route was not tried.

The detailed route of that flow run (build/foggia, old derating, 12 threads, nothing else heavy on the
machine) took 120 minutes, 5 of them in pin access. Its passes left 54,731, 30,897, 28,486, 1,477,
268, 211, 192, 184, 181, 144, 135, 50, 31, 31, 12, 12, 12, 12, 12, 4, 4 and 0 violations: the first
three passes took about 17 minutes each, and the last 20 violations (11 on Metal2, spacing and shorts)
took nine passes and about 40 minutes. Twelve threads were no faster than the eight of the trial.

