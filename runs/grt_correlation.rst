Global route against sign-off extraction
=========================================

The first routed layout of foggia missed setup by 5.13 ns at the slow corner after sign-off extraction,
while the global-route stage of the same run had measured -0.72 ns on its own estimate. The global
route database (build/foggia/6_1_grt.odb) was compared net by net with the routed layout of that run
(build/foggia_r2/6_final.odb, the detailed route's checkpoint with fill) and its sign-off parasitics
(build/signoff/foggia/parasitics/slow_1p08V_125C.spef). The comparison covers the worst 100 setup
endpoints of the routed layout (slow corner, func mode), the worst 50 slew and 50 capacitance pins
whose net has no top-level port, and the reset net of fanout11552.

Both databases are timed alike by scripts/grt_correlation.tcl: the slow libraries of flow/kit.tcl,
constraints/func.sdc read as sign-off reads it, propagated clocks, on-chip variation, and recovery and
gated clock checks. The routed layout reads the SPEF before and after the constraints, as sign-off
does, and gives sign-off's own figures (WNS -5.1303 ns, 340 capacitance violations off the pad nets).
The global route database gets the platform's setRC.tcl, the flow's layers.tcl of commit df35edc and
``estimate_parasitics -global_routing`` on the guides stored in it. With these it gives the stage's
own -0.72 ns. Every routed path is then timed again at global route pin for pin (``-from``, one
``-through`` for each driver on the path, ``-rise_to`` or ``-fall_to`` the endpoint).

Cause
-----

The estimate's wire capacitance is low. Per-layer R and C were fitted by least squares over the 4,546
routed nets of 300 um or more, from their routed length on each layer, their via count and their total
C and R in the slow SPEF. The slow SPEF carries ``*C_UNIT 1.12 PF``, because sign-off scales IHP's
nominal extraction rules by 1.12 at the slow corner and by 0.88 at the fast one, so the fitted C is the
slow corner's. The fit leaves a relative RMS error of 11% on C and 0.4% on
R, and its via term comes out at the 20 ohm a cut that sign-off sets on Via1 to Via4.

.. list-table:: Layer RC, setRC.tcl against the fit (C in fF/um, R in ohm/um)
   :header-rows: 1

   * - Layer
     - C setRC.tcl
     - C fitted, slow
     - R setRC.tcl
     - R fitted
   * - Metal2
     - 0.169
     - 0.182
     - 2.54
     - 0.438
   * - Metal3
     - 0.183
     - 0.220
     - 1.54
     - 0.441
   * - Metal4
     - 0.166
     - 0.204
     - 0.63
     - 0.436
   * - Metal5
     - 0.086
     - 0.228
     - 0.68
     - 0.441
   * - Via1 to Via4 (ohm a cut)
     -
     -
     - 2
     - 20.1

Metal5 carries 47% of the routed length of the compared nets and has 2.7 times the capacitance that
setRC.tcl gives it. Metal2 to Metal4 are 7% to 19% below the slow corner's values, which include
the 1.12 scale. The median estimated wire C of the compared nets of 100 um or more is 0.66 of the
extracted C. Resistance is wrong the other way on wires (up to 5.8 times high on Metal2) and ten times
low on vias, and on long nets the two cancel (median R ratio 1.00). Vias carry 59% of the routed R of
those nets, at a median of 28 vias a net.

Detours do not explain the gap. Many of the failing nets (coefficient SRAM address and data registers,
the rotator's operands) are routed at 2 to 6 times their HPWL (median 1.51 over the 312 compared nets
of 100 um or more, 128 of them above 2), but the guides already make the same detour (median 1.88) and
are 10% longer than the routes (Metal2 +46%, Metal3 +27%, Metal4 +4%, Metal5 +5%). What the estimate misses
is what a detour costs. Repair at global route then saw these nets under their limits. The reset
buffer fanout11552 (sg13g2_buf_1, limits 300 fF and 2.507 ns) was estimated at 292 fF and 1.85 ns,
and sign-off has 559 fF and 3.53 ns::

   5  559.3309    3.5301    2.3596    7.4167 ^ fanout11552/X (sg13g2_buf_1)
   1  257.7090    3.8256    3.0826   11.1924 ^ _162868_/Y (sg13g2_o21ai_1)
   1  284.2719    5.1141    5.4134   16.6058 v _162870_/Y (sg13g2_nand4_1)

The last two are on the worst path (setup.rpt, -5.1303 ns). On its own estimate, the final global
route database holds 60 slew and 60 capacitance violations off the pad nets, and sign-off 929 and 340.

.. list-table:: Nets on the worst paths (length in um, wire C in fF, stage = driver and wire delay in ns)
   :header-rows: 1

   * - Driver
     - HPWL
     - Routed
     - Guides
     - C sign-off
     - C before
     - C after
     - Stage sign-off
     - Stage before
     - Stage after
   * - _162868_/Y (o21ai_1)
     - 263
     - 1040
     - 1210
     - 254.8
     - 133.0
     - 236.8
     - 3.229
     - 1.799
     - 2.993
   * - _162870_/Y (nand4_1)
     - 382
     - 1126
     - 1231
     - 281.7
     - 129.0
     - 249.2
     - 5.400
     - 2.641
     - 4.830
   * - _265266_/Y (a21oi_1)
     - 336
     - 1922
     - 2131
     - 455.4
     - 229.0
     - 423.1
     - 4.740
     - 2.417
     - 4.340
   * - _150188_/Y (inv_4)
     - 1105
     - 1888
     - 1930
     - 404.8
     - 245.5
     - 406.5
     - 0.345
     - 0.265
     - 0.388
   * - fanout11552/X (buf_1)
     - 1121
     - 2203
     - 2354
     - 548.6
     - 281.1
     - 485.1
     - 2.671
     - 1.465
     - 2.417

Fix
---

flow/layers.tcl sets the fitted layer and via RC after setRC.tcl. The capacitance is given at its
nominal value (the fit divided by 1.12) and is scaled for each corner of the session: by 1.12 for slow
and for a session with a single corner, which times the slow libraries, and by 0.88 for fast, as
sign-off does. Via1 to Via4 take 20 ohm, TopVia1 and TopVia2 the tech LEF's 4.0 and 2.2 ohm, and
``set_wire_rc`` takes the length-weighted mean of the layers on the routed long nets (0.190 fF/um for
signals and 0.186 fF/um for clocks, nominal, and 0.439 ohm/um).

The same global route database was timed with each model below. The error is that of the data path
delay, from the launching clock pin to the endpoint, on the worst 100 sign-off paths. Violations are
counted off the pad nets.

.. list-table:: Global route estimate against sign-off, 6_1_grt.odb
   :header-rows: 1

   * - Layer RC at global route
     - WNS (ns)
     - TNS (ns)
     - Slew / cap violations
     - Error mean / mean abs / max
     - Within 10%
   * - sign-off extraction, for reference
     - -5.130
     - -1168.9
     - 929 / 340
     -
     -
   * - setRC.tcl (before)
     - -0.720
     - -50.1
     - 60 / 60
     - -23.0% / 23.0% / 36.6%
     - 0
   * - fitted layers.tcl (after)
     - -4.522
     - -1807.3
     - 781 / 365
     - -0.8% / 1.8% / 7.6%
     - 100
   * - fitted C only, setRC.tcl R and vias
     - -4.552
     - -1903.4
     - 813 / 365
     - +0.1% / 1.7% / 7.6%
     - 100
   * - fitted R and vias only
     - -0.697
     - -50.5
     - 55 / 60
     - -23.6% / 23.6% / 37.1%
     - 0
   * - setRC.tcl with the fitted Metal5 C
     - -3.695
     - -614.3
     - 572 / 284
     - -7.2% / 7.2% / 12.9%
     - 92
   * - fitted, nominal C (no 1.12)
     - -3.324
     - -511.5
     - 481 / 278
     - -8.8% / 8.8% / 15.9%
     - 74

Capacitance alone accounts for the whole gap, and Metal5 for about two thirds of it. The clock
latencies move by less than 0.1 ns with either model.

The new model overestimates short nets. Over every net, the estimated C is within 5% of the extraction
from 100 um up, but 1.25 times from 20 to 50 um and 1.77 times under 20 um, mostly because the global
route counts whole gcells. The flow's model did the same below 50 um. On the endpoints within 0.5 ns of
failing, the estimate is therefore about 0.23 ns pessimistic (median), and its TNS exceeds sign-off's.

.. list-table:: Estimated wire C over extracted C, every net, by routed length
   :header-rows: 1

   * - Routed length (um)
     - Nets
     - Before
     - After
   * - under 20
     - 57,615
     - 1.60
     - 1.77
   * - 20 to 50
     - 19,469
     - 1.12
     - 1.25
   * - 50 to 100
     - 9,897
     - 0.99
     - 1.12
   * - 100 to 200
     - 7,240
     - 0.90
     - 1.04
   * - 200 to 500
     - 4,768
     - 0.82
     - 1.02
   * - 500 to 1000
     - 1,324
     - 0.74
     - 1.03
   * - 1000 and more
     - 1,049
     - 0.64
     - 1.01

Running the comparison
----------------------

The script runs in three sessions from the repository's root, each writing to ``CORRELATION_OUT``::

   CORRELATION_STAGE=routed openroad -no_init -exit scripts/grt_correlation.tcl
   CORRELATION_STAGE=grt CORRELATION_LAYERS=FILE CORRELATION_MODELS="FILE ..." openroad -no_init -exit scripts/grt_correlation.tcl
   CORRELATION_STAGE=table CORRELATION_MODELS="FILE ..." openroad -no_init -exit scripts/grt_correlation.tcl

``CORRELATION_GRT_DB``, ``CORRELATION_ROUTED_DB`` and ``CORRELATION_SPEF`` name the inputs (defaults
as above). ``CORRELATION_LAYERS`` is the layer file of the "before" model (flow/layers.tcl by default).
The figures above used the flow/layers.tcl of commit df35edc. Each file of
``CORRELATION_MODELS`` is sourced in turn on top of the previous ones and estimated again. The routed
session takes about 70 s and the global route session about 30 s per model, with four threads. The
table (correlation.txt) holds the whole-design figures, every compared path and net, and the summaries
above. The figures of this record come from scripts/grt_correlation.tcl at sha256 f65b4581, not yet
committed, on commit df35edc.

Not checked
-----------

- Hold and the fast corner. The 0.88 scale for fast is taken from sign-off's SPEF headers and was not
  compared with a timing run.
- The flow itself with the new model. Repair at global route will now see the long nets, and how much
  area and congestion that costs is not known. The short-net pessimism above will make it repair some
  paths that sign-off passes.
- Why 37 of the 50 worst capacitance pins of sign-off were already over their limit on the flow's own
  estimate of the final global route database, after repair reported none left. The nets that repair
  changes are routed again by the incremental route, and their new routes were not compared.
- The placement estimate (``set_wire_rc``) against routed nets, and the ECO stage's extraction, which
  uses the nominal rules without the 1.12 scale.
- Path times come from ``report_checks -format json`` with four significant digits, so arrivals are
  good to 10 ps.
- Since commit 219beab the constraints no longer set the clocks propagated, and flow/constraints.tcl
  must do it once the tree is built. The stage's -0.72 ns was measured before that commit.
