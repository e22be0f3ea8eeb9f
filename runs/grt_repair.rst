Setup lost in the global-route stage
====================================

The global-route stage of full_10 (scripts of ``0b71c85``) ended at -1.69 ns (TNS -420 ns), although
its repair had reached -0.82 ns in its own view. The routed and extracted layout then read -1.153 ns
before its ECO round, and -1.118 ns after it. Two copies of the stage were run on full_10's clock-tree
database (5_cts.odb, 3 threads each), with the slack reported on the global route's parasitics after
every step.

Where the setup went
--------------------

The first copy is the stage as it was:

=============================================== ============ ============
After                                           WNS (ns)     TNS (ns)
=============================================== ============ ============
first route, before repair                      -1.24        -786
repair (wires, sizing, hold)                    -0.99        -186
legalization and incremental route              -0.99        -186
diodes, legalization, full second route         -1.69        -421
=============================================== ============ ============

The diodes themselves changed little: 268, 32 and 2 diodes and 216 jumpers went in over three
iterations. The loss came with the full second route, which took every net's global route afresh
and undid the wire-by-wire routes that the repair had sized its cells for. A sizing pass after that
route stopped on EST-0104 (inconsistent parasitics state) in this copy; in the previous session's
copy it had reached -1.48 ns (TNS -90).

The worst path on the extracted layout ran through an sg13g2_a22oi_1 that drove its routed wire in
1.25 ns. That cell, like nand3b_1 and o21ai_1, has no larger size in the kit, so no sizing can help.
Buffering it in the ECO stage had cost detailed routing and setup there (runs/eco_stage.rst). At
global route a new cell costs no detailed routing.

Fix
---

The second copy buffers weak drivers after the repair (every ``_1`` gate output on a failing path
with a slew over 0.6 ns at slow gets an sg13g2_buf_4 at its output), sizes once more, and routes only
the diodes' nets again, incrementally:

=============================================== ============ ============
After                                           WNS (ns)     TNS (ns)
=============================================== ============ ============
repair (wires, sizing, hold)                    -0.99        -186
61 weak-driver buffers                          -0.87        -165
second sizing                                   -0.75        -32
legalization and incremental route              -0.78        -53
diodes (272, 42, 6), incremental route          -0.78        -92
=============================================== ============ ============

Hold stayed at 0.04 ns and the overflow at 0. The stage now does this (flow/grt.tcl, ``43eb180``),
and the net from the clock pad keeps the default width (runs/full10_signoff.rst).

The stage as committed then ran in the flow on the same database (8 threads, 19 minutes)::

   clock pad net clk_core without the trunk rule
   weak drivers buffered: 39
   worst slack max -0.80
   tns max -218.72
   worst slack min 0.04
   global route overflow: 0

It found 39 weak drivers where the copy found 61, and ended with a WNS as good but a TNS more than
twice the copy's. The copy had estimated the global route's parasitics afresh right before it
selected the drivers, to report the slack; the stage selects them on the timing left by the hold
repair. Whether a fresh estimate there gives the copy's 61 drivers and its TNS was not run, because
the detailed route of this stage's database had started. That route is the flow's next layout.

Fanout buffers and a second repair
----------------------------------

On full_11's global-route database (the stage of ``43eb180``), the worst path ran through four
fanout buffers in series, two sg13g2_buf_2 and two sg13g2_buf_1, which took 2.1 ns between them and
which sizing had passed by. The repair's own view had also ended at -0.68 ns (TNS -25), against
-0.80 ns (TNS -219) on a fresh estimate after legalization and the incremental route, so part of
the loss came after the repair had finished.

A copy of the stage on the same clock-tree database (8 threads, 45 minutes beside two other runs)
sized every sg13g2_buf_1 and buf_2 on a failing path with a slew over 0.3 ns to sg13g2_buf_4,
estimated the parasitics afresh before it chose the weak gates, and sized once more after the
incremental route:

=============================================== ============ ============
After                                           WNS (ns)     TNS (ns)
=============================================== ============ ============
first route, before repair                      -1.24        -786
48 fanout buffers sized, 60 weak-gate buffers   -0.86        -169
second sizing, legalization, incremental route  -0.83        -96
third sizing, legalization, incremental route   -0.71        -35
diodes, incremental route                       -0.71        -35
=============================================== ============ ============

Hold stayed at 0.04 ns and the overflow at 0. Sizing the buffers after the fresh estimate instead
stopped the next repair_timing on EST-0104, so they are sized first. The stage does this since the
commit that adds this section; no layout of it is routed yet.
