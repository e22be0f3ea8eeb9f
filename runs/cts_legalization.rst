Setup lost to legalization after the clock-tree repair
======================================================

The clock-tree repair stage (flow/cts_repair.tcl) of the rows floorplan, with the reset tree and the
clock lift's fanout guard, ended at -1.43 ns of setup at the slow corner (TNS -214 ns), against
-0.37 ns in the previous run of the stage. Its own repair had reported much better::

   repair_timing -setup (second pass)   final WNS -0.219 ns, TNS -3.1 ns, 431 buffers, 182 resized
   repair_timing -hold                  549 hold buffers
   detailed_placement, optimize_mirroring
   worst slack max -1.43
   tns max -213.86

The worst path ran from the estimator's state register through 35 sg13g2_buf_1 rebuffer cells in
series, each driving only the next (4.3 ns), all within about 30 um of the decode gate that drives them.
The repairs place their new cells on top of others, and the legalization after the hold repair then
spreads 980 new buffers and the resized cells over rows that are already full, so wires that the repair
had timed as a few micrometres became tens.

Global routing of that placement read -4.74 ns before its repair and -2.15 ns (TNS -347 ns) after
sizing (worst endpoint ``u_coef_ram3.address[3]``), so the loss carried on to routing.

Fix
---

After the hold repair and the legalization, the stage estimates the parasitics again and runs one
more setup repair by sizing and pin swaps only (``-skip_buffering``), so that it adds no cells, and
legalizes once more. Tried on the stage's database of the run above (4 threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
   * - end of the stage as it was
     - -1.427
     - -213.9
   * - sizing-only repair on the legalized placement
     - -0.018
     - -0.0
   * - legalized again
     - -0.089
     - -1.8

The committed stage then ran in the flow (build/foggia, 21 December, 8 threads, 25 minutes)::

   repair_timing -setup (second pass)   final WNS -0.219 ns, TNS -3.1 ns
   repair_timing -hold                  549 hold buffers
   detailed_placement
   repair_timing -setup -skip_buffering final WNS -0.285 ns, 102 resized, 82 pin swaps
   detailed_placement, optimize_mirroring
   worst slack max -0.26
   tns max -4.55
   worst slack min 0.04

Hold at the end of the stage is +0.04 ns in the stage's own view (both corners in one session). It is
repaired again at global route and in the ECO stage.

A second idea, taking the rebuffer chains out after the first pass and buffering by ``repair_design``
before a sizing-only pass, was stopped after its ``repair_design`` step had made setup worse (-3.19 ns
with the 386 chain cells removed, -4.65 ns after ``repair_design``).
