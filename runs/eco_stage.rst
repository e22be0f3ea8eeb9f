ECO stage on the routed database
================================

Design
------

flow/eco.tcl repairs the routed database (6_2_route.odb) on extracted parasitics and writes
6_3_eco.odb. It works in rounds, at most three (``ECO_ROUNDS`` sets another limit). Every round is
measured the way sign-off measures a layout, and the stage stops as soon as a measurement is clean.

Measurement. The round's database is written to 6_3_eco_work.odb, and a session of its own extracts it
with OpenRCX exactly as sign-off does (the same cut resistances, ``define_process_corner
-ext_model_index 0``, the kit's rcx_patterns.rules) into 6_3_eco.spef. Four sessions then time it side by
side, each with one corner's libraries and one mode's constraints, propagated clocks and the SPEF:

========== ======================================================================
Session    Finds
========== ======================================================================
func slow  setup and recovery, hold, slew and capacitance misses
func fast  hold, with the forwarded htx_clk at its fast pad delay
shift slow hold from the tester inputs to the scan heads, shift setup
shift fast hold in shift mode
========== ======================================================================

Each writes its worst setup and hold slack, the endpoints within 0.05 ns of a hold miss and the pins
over their slew or capacitance limit (6_3_eco_MODE_CORNER.result and .log). Pins of the pad cells are
not counted, since their load is the board's 10 pF. The round's line reports the worst of the four:

   eco: round N setup S ns hold H ns slew misses N cap misses N antenna nets N drc N (M min)

Extraction and timing run outside the repair session for two reasons. OpenRCX rewrites the wires of the
nets it reads into one ordered path, and the detailed router then stopped on 44 of them (DRT-1010, a
non-orthogonal wire at an off-grid SRAM or pad pin). And in a session with both corners the forwarded
htx_clk takes the slow pad delay in the fast hold check, so the flow's repair session leaves those
checks out (``skip_forwarded_hold``).

Repair. The repair session holds both corners in func mode, with the test pins free as in the earlier
stages and with propagated clocks, and reads the round's SPEF. Fill cells are removed first. Changed
nets take the placement estimate until the next extraction. In one round:

1. ``repair_design`` on the extracted slews and loads.
2. Long wires: a pin still over its slew or capacitance limit on extracted wires lies on a net that the
   router led round a channel, which the placement estimate cannot see. Its driver gets a
   sg13g2_buf_8. On the test database the capacitance misses carry 0.7 to 1.6 fF per micrometre of
   their pins' spread, against 0.24 fF on average. The net of ``u_coef_ram1.rdata[23]`` spans 690 um
   between its pins, and its global route runs through 3,571 um of guides, out to x = 1,505 um and
   back.
3. ``repair_timing -setup`` by cell sizing and pin swaps only, at most 60 iterations.
4. ``repair_timing -hold -hold_margin 0.05``.
5. Hold that the session does not time, or that step 4 left (RSZ-0064): every endpoint that a
   measurement session found within 0.05 ns of a miss gets sg13g2_dlygate4sd1_1 cells in front of it
   (``insert_buffer -load_pins``), until its earliest arrival has grown by the shortfall less what
   step 4 added there. An output port's cells go in front of its pad. A cell that would make the pin
   miss setup is the last.

Routing. Unchanged cells are LOCKED while ``detailed_placement`` legalizes the new and resized ones,
then PLACED again. The incremental global route (started before the repair, ended with
``-allow_congestion``) routes the changed nets, every net whose pins or cells changed loses its wires,
and ``detailed_route`` routes them. A DRT-1231 stop (a pin without an access point) costs the named
instance's nets their wires and the route runs again, twice at most. Then antennas: with every cell
held, ``repair_antennas`` places diodes, the diodes' nets are routed again, at most twice. Fill goes in
last. The stage fails, and writes 6_3_eco_failed.odb, if the router leaves a violation.

The stage names the clock-tree stage's trunk and tap nets with a ``_net`` suffix, as flow/final.tcl
does, because a SPEF node such as ``clk_trunk_1:66`` otherwise reads as a pin of the buffer
``clk_trunk_1``, and eight clock nets kept no parasitics.

Agreement with sign-off
-----------------------

The measurement sessions were run on sign-off's own layout and SPEF (routed_fill_1). They give sign-off's
figures to the last digit:

============ ================== ==================== ===================
Check        Sign-off           Measurement session  Slew / cap misses
============ ================== ==================== ===================
func slow    setup -5.130323    -5.130323            926 / 338 (929 / 340)
func slow    hold -0.116170     -0.116170
func fast    hold -0.089559     -0.089559
shift slow   setup -1.174971    -1.174971
shift slow   hold -0.228300     -0.228300
============ ================== ==================== ===================

Sign-off's three further slew pins and two capacitance pins are pad pins or ports, which the stage does
not count.

Runs on the test database
-------------------------

The test database is /var/cache/foggia/eco/6_2_route.odb, a copy of the routed, antenna-repaired and
filled database of the older channel floorplan (build/foggia/6_2_route.odb of 20 December), run from
/work/main with ``BUILD=/var/cache/foggia/eco``, 6 threads, on a machine shared with two flow runs.

Round 0, the input as sign-off would find it (1.2 minutes: extraction 34 s, the four checks 30 s side
by side)::

   eco: round 0 setup -4.065 ns hold -0.179 ns slew misses 511 cap misses 242 antenna nets 27 drc - (1 min)

========== ============ ========= ========== =====================================================
Check      Setup (ns)   Failing   Hold (ns)  Worst hold endpoints
========== ============ ========= ========== =====================================================
func slow  -4.065       681       -0.064     u_coef_ram1 SRAM A_DIN[14]
func fast  4.098        0         -0.035     u_coef_ram1.write_data[10]/D, A_DIN[14], htx_data[2]
                                             (-0.017)
shift slow -0.437       16        -0.179     the hrx_data[3] scan head (g2_entry[3]/SCD)
shift fast 5.829        0         -0.035     as func fast
========== ============ ========= ========== =====================================================

Setup counts recovery endpoints too, as sign-off's worst slack does. The worst setup path ends in the
predictor's rotator (vector_x[14]) after two weak gates that take 2.8 ns and 4.9 ns on 233 fF and
255 fF of extracted wire.

Round 1 was run twice, and neither run reached its measurement.

========================= ================================ ================================
Step                      First run (eco_run1)             Second run (eco_run2, as committed)
========================= ================================ ================================
repair_design             limits 20% tighter: 351 slew,    as is: 170 slew, 157 capacitance
                          172 capacitance misses found,    misses found, 102 resized, 99
                          228 resized, 215 buffers         buffers
long-wire driver buffers  42                               158
repair_timing -setup      buffering allowed: 75 resized,   sizing and pin swaps: 105 resized,
                          20 buffers in, 8 out, 24 swaps   28 swaps
                          (estimate -0.720 ns)             (estimate -0.563 ns)
repair_timing -hold       80 endpoints, 27 buffers         86 endpoints, 29 buffers
delay cells               7 endpoints                      7 endpoints
nets changed              1,685                            1,313
router, iteration 0       35,872 violations, 10.6 min      31,088 violations, 9.7 min
iteration 1               16,680, 12.2 min                 13,207, 10.7 min
iteration 2               14,609, 8.0 min                  12,194, 10.6 min
iteration 3               12,399, 32.4 min                 still running at the stop
========================= ================================ ================================

The estimates are the repair session's own, with the changed nets on the placement estimate. The
repair itself took about 5 minutes, pin access 5.8 minutes. The first run was stopped in the router's
fifth iteration (12,259 violations); the second was still in its third iteration when the session's
runs were stopped.

The router does not route only the changed nets. Its iteration 0 takes as long as on the whole design
and ends with some 30,000 violations, which then fall slowly, so one round of this stage costs more
than the stage's whole route did (59 minutes with 12 threads, run full_drt_7). Halving the changes
(1,313 nets for 1,685) made little difference. Where the violations lie was not seen, since the
router writes its report only at the end.

Not checked
-----------

* The stage's own extraction writes the nominal capacitance (``*C_UNIT 1 PF``), while sign-off scales it
  by 1.12 at slow and 0.88 at fast through that unit; the agreement above was measured on sign-off's own
  SPEF. The stage's SPEF needs the same scale per corner, as flow/views.tcl already gives it.
* The typical corner, which sign-off also times, is not measured by the stage.
* Recovery (the reset tree, -0.85 ns at slow on the test database) is left to the reset-tree stage.
* Capacitance misses on wires led round the channels need repeaters along the route. The driver buffer
  of step 2 meets the slew limit on such a wire, not the 300 fF limit.
* The sign-off DRC decks, LVS and the ``signoff`` command were not run on the stage's output.
