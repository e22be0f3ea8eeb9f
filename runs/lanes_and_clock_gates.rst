Choice of LANES and clock gating
================================

The first synthesis of the full RTL with ``LANES`` = 6 gave 88,452 logic cells, nearly three times
the planned 31,000. The same RTL was synthesized with 5 and 7 lanes by ``flow/synth.tcl`` on copies
of the package:

.. list-table::
   :header-rows: 1

   * - LANES
     - Logic cells
     - Area (um2)
   * - 5
     - 84,904
     - 1,156,223
   * - 6
     - 88,452
     - 1,184,079
   * - 7
     - 92,717
     - 1,232,927

``LANES`` = 5 comes nearest the plan and was taken. Each lane is about 2,600 cells, and the predictor's
nine 16-bit products about 1,100 cells each, so the count is set by the datapath that the latency
limit needs, not by the lanes.

Registers that load together were then put behind one kit clock gate each, in place of their enable
multiplexers. The testbench gave the same results at every pad, and a lockstep comparison of the old
and new RTL over all runs found no difference at the internal interfaces either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Logic cells (LANES = 5)
     - 84,904
     - 76,434
   * - Simulation time of the testbench's eleven runs
     - 152 s
     - 70 s
   * - Capture run
     - 93 s
     - 45 s

The testbench still misses the 40 s that the sign-off command aims at, because the capture run needs
1,024 samples. That is listed in ``signoff/pending``.
