Early sign-off of the placed design
===================================

``signoff run signoff/foggia.toml --early build/foggia/4_place.odb --out build/foggia/early -j 8``
judges the constraints of both modes on the placed database, with ideal clocks. It took 80 s.

First run
---------

The first run failed on the scan inputs::

   FAIL  constrained  18 of 19 items passed, 78 s
           fail crossings/func: hclk to clk: no bound on the paths to
           u_core.g_decimator[4].u_sinc3.previous_comb1[2]$_DFF_PN0_/SCD,
           u_core.u_estimator.g_handoff[3].axis_emf_beta[8]$_DFF_P_/SCD and 1 more
           note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups
           without -allow_paths override it

The three registers are the first of chains 1 to 3, fed from hrx_data[1] to hrx_data[3]. In the
functional mode those pins have their hclk budget (2 to 16 ns), and the constraints had declared them
false to every SCD pin. Sign-off counts such a path as an hclk to clk crossing that a false path leaves
unbounded, and a 10 ns bound could not be met after a 16 ns input delay (the stand-in core missed it
by 8.56 ns).

Fix
---

The functional constraints now disable the CLK to SCD checks of exactly those three registers, found
from each pin's fanout, in place of the false path. Scan enable is held low in that mode, so the
registers capture nothing from the pins. The shift mode times the same pins against clk.

Second run
----------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   placement    an early run judges only taps, and this kit needs none
   PASS  sdc          23 of 23 items passed, 83 s
   PASS  constrained  19 of 19 items passed, 83 s
           note: timed by set_max_delay alone, with no port budget: hrst_n, rst_n, trip_n[0], trip_n[1], ...
   PASS  exceptions   3 of 3 items passed, 83 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths,
           or false paths inside one clock, at constraints/gate_drive.sdc:7, constraints/gate_drive.sdc:8,
           constraints/modulator.sdc:11, constraints/modulator.sdc:12
   SIGNOFF PARTIAL foggia (not signed off): 4 passed; not applicable: placement

The multicycle paths rest on the testbench's assertions named beside them in the constraints. The
early run does not judge slack, clock latencies, what a port delay counts from, or the port budgets
that need the built clock tree.

Shift mode
----------

Since the early run judges no slack, the shift constraints were also read on the placed database in an
OpenROAD session of the flow's own (slow corner, placement parasitics). The worst setup slack was
-7.92 ns, from hrx_data[1], timed against clk in this mode, to ``u_core.u_link_rx.data_input[1]``, an
hclk register, under the 10 ns crossing bound. With scan enable held high that register takes its
scan input, but the kit's flops check D whatever SCE is. The shift constraints now disable the D checks
of the registers that hrx_data[1] to hrx_data[3] reach, found from each pin's fanout, which gave a
worst slack of +1.03 ns (TNS 0). The early run passed again with both disabled sets::

   PASS  exceptions   3 of 3 items passed, 88 s
           note: paths through the arcs disabled at constraints/host_link.sdc:16 from
           constraints/host_link.sdc:13, constraints/shift.sdc:42 from constraints/shift.sdc:39 are not timed
   PASS  constrained  19 of 19 items passed, 89 s
   PASS  sdc          23 of 23 items passed, 89 s
   SIGNOFF PARTIAL foggia (not signed off): 4 passed; not applicable: placement
