ECO stage on the routed database
================================

Design
------

flow/eco.tcl repairs the routed database (6_2_route.odb) on extracted parasitics and writes
6_3_eco.odb. It works in rounds, three by default (``ECO_ROUNDS`` sets another count). A round took 104 minutes on
full_10 and 140 on full_11 at six threads, and full_11's single round left nine slew pins, so the default
became two rounds before the first run from a clean checkout. full_14's second round left one register
1.2 ps short of setup (below), so the default became three. Each round writes 6_3_eco_round<N>.odb, and
``ECO_RESUME=N`` starts a stage from round N's database at round N + 1, after measuring it again. The
stage runs at twelve threads from that run on (six before), as detailed routing does, since nothing else
runs beside it in make signoff. Every round is measured the way sign-off measures a layout, and the stage stops as soon as a measurement is clean.

Measurement. The round's database is written to 6_3_eco_work.odb, and a session of its own extracts it
with OpenRCX exactly as sign-off does (the same cut resistances, ``define_process_corner
-ext_model_index 0``, the kit's rcx_patterns.rules). Its SPEF is written once per corner with sign-off's
capacitance unit, 1.12 pF at slow and 0.88 pF at fast (6_3_eco_slow.spef, 6_3_eco_fast.spef). Four
sessions then time it side by side, each with one corner's libraries and one mode's constraints,
propagated clocks and that corner's SPEF:

========== ======================================================================
Session    Finds
========== ======================================================================
func slow  setup and recovery, hold, slew and capacitance misses
func fast  hold, with the forwarded htx_clk at its fast pad delay
shift slow hold from the tester inputs to the scan heads, shift setup
shift fast hold in shift mode
========== ======================================================================

Each writes its worst setup and hold slack, the endpoints within 0.05 ns of a hold miss and the pins
over their slew or capacitance limit (6_3_eco_MODE_CORNER.result and .log). The pad cells' board-side
pins (``pad``) are not counted, since their load is the board's 10 pF. The round's line reports the
worst of the four:

   eco: round N setup S ns hold H ns slew misses N cap misses N antenna nets N drc N (M min)

Extraction and timing run outside the repair session for two reasons. OpenRCX rewrites the wires of the
nets it reads into one ordered path, and the detailed router then stopped on 44 of them (DRT-1010, a
non-orthogonal wire at an off-grid SRAM or pad pin). And in a session with both corners the forwarded
htx_clk takes the slow pad delay in the fast hold check, so the flow's repair session leaves those
checks out (``skip_forwarded_hold``).

Repair. The repair session holds both corners in func mode, with the test pins free as in the earlier
stages and with propagated clocks, and reads the round's SPEFs. Fill cells are removed first. Changed
nets take the placement estimate until the next extraction. In one round:

1. Clock branches: every branch below a clock gate and every SRAM clock pin is measured at the slow
   corner against the median of all register clock pins (an SRAM's pin against the median less the
   clock-tree stage's 0.3 ns lead). A branch more than 0.1 ns off has the delay cells in front of it
   changed by one size (sg13g2_buf_2, dlygate4sd1, sd2, sd3), or gets one more sg13g2_dlygate4sd1_1
   if early. On the flow's layout, with the step after the placement estimate, the next
   ``repair_design`` stopped on EST-0104 (inconsistent parasitics state), also when a first version's
   move of late branches up the tree, which removed a buffer, was taken out. The step now runs after
   the incremental route has started and before the placement estimate, and the round of record
   (full_10, below) ran with it.
2. ``repair_design`` on the extracted slews and loads.
3. Long wires: a pin still over its slew or capacitance limit on extracted wires lies on a net that the
   router led round a channel, which the placement estimate cannot see. Its driver gets a
   sg13g2_buf_8. On the test database the capacitance misses carry 0.7 to 1.6 fF per micrometre of
   their pins' spread, against 0.24 fF on average. The net of ``u_coef_ram1.rdata[23]`` spans 690 um
   between its pins, and its global route runs through 3,571 um of guides, out to x = 1,505 um and
   back.
4. ``repair_timing -setup`` by cell sizing and pin swaps only.
5. Hold: every endpoint that a measurement session found within 0.02 ns of a miss gets
   sg13g2_dlygate4sd1_1 cells in front of it (``insert_buffer -load_pins``), until its earliest
   arrival has grown by the shortfall less what the steps before have added there. Registers whose
   clock branch moved in step 1 are also checked in the repair session itself. An output port's cells
   go in front of its pad. A cell that would make the pin miss setup is the last. The repair
   session's own hold view is not used otherwise: with both corners loaded, the divided clocks take
   the slow corner's latency at the fast one, and on the rows trial ``repair_timing -hold`` found 154
   endpoints where the measurement sessions found 12 below 0.05 ns, and put in 97 hold buffers.

Routing. Unchanged cells are LOCKED while ``detailed_placement`` legalizes the new and resized ones,
then PLACED again. The incremental global route (started before the repair, ended with
``-allow_congestion``) routes the changed nets, every net whose pins or cells changed loses its wires
(on the test database none still had any by then), and ``detailed_route`` routes them. A DRT-1231 stop (a pin without an access point) costs the named
instance's nets their wires and the route runs again, twice at most. The router writes its violations
after every pass (6_3_eco_drc.rpt-N.rpt), so that a route that stalls shows where. Then antennas: with every cell
held, ``repair_antennas`` places diodes, the diodes' nets are routed again, at most twice. Fill goes in
last. The stage fails, and writes 6_3_eco_failed.odb, if the router leaves a violation. Each timing
session also lists the nets that the extraction finds in pieces (drivers that OpenSTA's
``report_parasitic_annotation`` finds partly unannotated, or wholly unannotated other than ports and
the pads' board side); such nets lose their wires and are routed again, at most twice, and the stage
fails if one remains.

The stage names the clock-tree stage's trunk and tap nets with a ``_net`` suffix, as flow/final.tcl
does, because a SPEF node such as ``clk_trunk_1:66`` otherwise reads as a pin of the buffer
``clk_trunk_1``, and eight clock nets kept no parasitics.

Agreement with sign-off
-----------------------

The stage's extraction and measurement sessions were run on sign-off's own layout (routed_fill_1,
``ECO_CHECK`` set by hand, flow/eco.tcl as committed here). Both SPEFs equal sign-off's byte for byte
but for the date line, and the four sessions give sign-off's figures to the last digit:

=========== ================= ================= ================= ========================
Check       Setup (ns)        Hold (ns)         Sign-off          Slew / cap pins
=========== ================= ================= ================= ========================
func slow   -5.130323         -0.116170         same              929 / 340 (sign-off's)
func fast   4.674872          -0.089559         same              0 / 200
shift slow  -1.174971         -0.228300         same              929 / 340
shift fast  6.159578          -0.089604         same              0 / 200
=========== ================= ================= ================= ========================

The setup figures include recovery (2,027 endpoints at func slow, sign-off's 1,591 setup and 436
recovery endpoints).

Runs on the test database
-------------------------

The test database is /var/cache/foggia/eco/6_2_route.odb, a copy of the routed, antenna-repaired and
filled database of the older channel floorplan (build/foggia/6_2_route.odb of 20 December), run from
/work/main with 6 threads on a machine shared with two flow runs.

Round 0, the input as sign-off would find it (``ECO_ROUNDS=0``, 1.4 minutes in all, extraction 34 s and
the four checks 30 s side by side)::

   eco: round 0 setup -5.331 ns hold -0.205 ns slew misses 812 cap misses 304 antenna nets 27 drc - (1 min)

========== ============ ========= ========== =====================================================
Check      Setup (ns)   Failing   Hold (ns)  Hold misses
========== ============ ========= ========== =====================================================
func slow  -5.331       2,050     0.006      none
func fast  4.606        0         -0.049     SRAM A_DIN[14] of u_coef_ram1, htx_data[2] (-0.031),
                                             a predictor scan input, htx_data[1] (-0.003)
shift slow -1.242       196       -0.205     the hrx_data[3] scan head (g2_entry[3]/SCD), two
                                             decimator sample registers
shift fast 6.140        0         -0.049     as func fast, without the htx outputs
========== ============ ========= ========== =====================================================

The worst setup path ends in the predictor's rotator (vector_x[14]) after two weak gates that drive
233 fF and 255 fF of extracted wire (2.8 ns and 4.9 ns at nominal capacitance).

Round 1 was run twice, before the per-corner capacitance scale was added, so their repairs saw the
nominal capacitance (round 0 then read setup -4.065 ns, 512 slew and 242 capacitance misses). Neither
reached its measurement.

========================= ================================ ================================
Step                      First run (eco_run1)             Second run (eco_run2)
========================= ================================ ================================
repair_design             limits 20% tighter: 351 slew,    without margins: 170 slew, 157
                          172 capacitance misses found,    capacitance misses found, 102
                          228 resized, 215 buffers         resized, 99 buffers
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
iteration 3               12,399, 32.4 min                 10,468, 34.7 min
stopped in iteration 4    12,259, 100 min after the start  10,448, 96 min after the start
========================= ================================ ================================

The estimates are the repair session's own, with the changed nets on the placement estimate. The
repair took about 5 minutes and the router's pin access 5.8 minutes.

The router does not route only the changed nets. Its iteration 0 takes as long as on the whole design
and ends with some 30,000 violations, which then fall slowly, so one round of this stage costs more
than the stage's whole route did (59 minutes with 12 threads, run full_drt_7). Changing 1,313 nets
instead of 1,685 made little difference. Where the violations lie was not seen, since the router
writes its report only at the end.

The committed script was then run through a whole round with the router left out (a copy whose route
step only writes an empty violation report, ``ECO_ROUNDS=1``, 5.2 minutes in all). It passed every step
and wrote its database and reports. On the scaled capacitance its repair found 256 slew and 150
capacitance misses (159 cells resized, 129 buffers), gave 134 long wires a driver buffer, resized 296
cells and swapped pins on 87 for setup (estimate -0.887 ns), added 11 hold buffers for 90 endpoints
and delay cells at 7, and changed 1,997 nets. ``repair_antennas`` found 122 violations, most of them on
the unrouted nets, and placed 259 diodes with every cell held; 82,797 fill cells went in. The round's
measurement means nothing, since the changed nets had no wires.

The second run's script differs from the committed one in three ways: the capacitance scale per
corner, the pad cells' core-side pins (``c2p``, ``p2c``) counted as slew and capacitance misses, and
the router's report deleted before each route. The recovery and gated-clock checks are also switched
on explicitly now, as they already were by default.

One round on the rows trial
---------------------------

The stage was run from a copy of flow/eco.tcl on the routed database of the rows trial (rows_r1, the
layout of the last whole sign-off, routed without ECO), ``ECO_ROUNDS=1``, 6 threads beside a flow run of
8. That copy still repaired hold with ``repair_timing -hold`` in the repair session and had no clock
branch step. Round 0 gave sign-off's own figures for that layout (setup -0.907 ns, hold -0.172 ns,
7 slew and 8 capacitance pins, 19 antenna nets).

================================== =====================================================
Step                               Result
================================== =====================================================
repair_design                      3 slew, 30 fanout, 10 capacitance misses; 4 resized,
                                   49 buffers in 42 nets
long-wire driver buffers           6
repair_timing -setup               90 resized, 106 pin swaps (695 endpoints in the
                                   session's view)
repair_timing -hold                154 endpoints, 97 hold buffers
delay cells                        11 endpoints
nets changed                       789
detailed route                     pin access 5.1 min; 4,508 violations after the first
                                   pass (3.2 min), 1,274, 1,166, 107, 16, 3, 3, 0 after
                                   the eighth; 11.5 min of routing
antennas, first pass               30 nets, 46 diodes; rerouted in 6.7 min, 0 violations
antennas, second pass              3 nets, 3 diodes; rerouted
whole round                        44 min
================================== =====================================================

::

   eco: round 0 setup -0.907 ns hold -0.172 ns slew misses 7 cap misses 8 antenna nets 19 drc - (1 min)
   eco: round 1 setup -1.244 ns hold 0.045 ns slew misses 10 cap misses 0 antenna nets 0 drc 0 (44 min)

On the rows floorplan the router converged where the channel floorplan's had not: the changed nets were
about as many (789 against 1,313), but its first pass left 4,508 violations instead of some 31,000. A
plain detailed route of 20 delay cells on the same database (4 threads) took 15 minutes and began with
21 violations, so the router keeps the wires of the nets it does not have to route.

The round closed hold, capacitance and antennas and left the router clean, but setup got worse (-1.244
against -0.907 ns, on fewer endpoints, 319 against 476) and 10 slew pins appeared. The new worst path
runs from the estimator's state register to its state register, and an sg13g2_o21ai_1 on it now takes
0.754 ns. The 97 hold buffers of the repair session's own hold view were not needed by sign-off's
measurement (12 endpoints below 0.05 ns), and the stage now takes hold from the measurement sessions
only, as described above. Whether that recovers the setup was not run.

The round on the flow's layout
------------------------------

The stage (as committed in ``e1e05d2``, without the clock-branch step) first ran in make signoff on
full_10, the flow's own routed layout, with 12 threads. Round 0 measured::

   eco: round 0 setup -1.153 ns hold -0.501 ns slew misses 25 cap misses 7 antenna nets 13 drc - (2 min)

Its repair found 12 slew, 33 fanout and 8 capacitance misses (57 buffers in 53 nets, 5 resized), gave
8 long wires and 76 weak drivers a buffer, resized 60 cells and swapped pins on 54 for setup (701
endpoints in the session's view), and put delay cells in front of 12 hold endpoints: 530 nets changed.
Its detailed route left 4,486, 1,337, 1,123, 344, 293, 291, 285, 256, 256 and about 250 violations,
the later passes taking 7 minutes each, and it was stopped after 50 minutes of routing.

Two copies of the stage then ran side by side on the same database, both with the clock-branch step
and a violation report after every pass: one with the weak-driver buffers (8 threads), one without
them (6 threads). Their passes:

=============== ======== ======================================================================= =======
Copy            Changed  Violations after each pass of the first route                           Minutes
=============== ======== ======================================================================= =======
weak buffers    554 nets 4,628 1,260 1,116 265 226 223 217 214 182 140 51 41 39 39 11 11 1 1 1 0 128
no weak buffers 521 nets 4,745 1,197 1,033 219 129 127 108 108 70 62 16 16 0                     104
=============== ======== ======================================================================= =======

The reports put the violations in one place. After the fifth pass, 207 of the 226 (with the buffers)
and 116 of the 129 (without) lay in the 100 um square at x 1,000 to 1,100 um and y 500 to 600 um,
inside the estimator, whose registers spread over x 660 to 1,285 um and y 529 to 1,236 um. The last 16
of the copy without the buffers lay within x 1,070 to 1,110 um and y 580 to 595 um, shorts and
spacing on Metal2 and Metal3 between rerouted and untouched nets. The changed cells there had been
moved far by the legalization that places the resized cells among locked neighbours: ``_166079_``
(nand2_1 to nand2_2) by 26 um, ``fanout9090`` (buf_1 to buf_2) by 38 um, and the clock step's
``clk_delay_clk_1_201_018336`` (dlygate4sd2 to dlygate4sd1) by 71 um, into the estimator's densest
wiring. Across the round, resized cells moved up to 96 um and a new cell up to 263 um.

Both copies then routed clean, through two antenna passes each (29 and 1 nets without the buffers, 36
and 2 with them), and were measured:

=============================== ============ ============ ============ ======= ===== =========
Copy                            Setup (ns)   Endpoints    Hold (ns)    Slew    Cap   Antenna
=============================== ============ ============ ============ ======= ===== =========
round 0 (input)                 -1.153       702          -0.501       25      7     13
weak buffers                    -1.385       673          0.035        2       0     0
no weak buffers (committed)     -1.118       667          0.035        0       0     0
=============================== ============ ============ ============ ======= ===== =========

So the weak-driver buffers cost 24 minutes of routing and 0.27 ns of setup, and left two slew pins,
and the stage no longer places them. The worst path without them is the one of round 0, through the
estimator's state decode and an sg13g2_a22oi_1 that drives its routed wire in 1.250 ns (1.273 ns
before). Setup sizing reached -0.560 ns in the repair session's view, where changed nets carry the
placement estimate, and the extracted round -1.118 ns. The copy without the buffers is the stage as
committed in ``2139f43`` (six threads), and its database is the one that make signoff took on to the
final stages.

Sign-off then found both clock trunk nets of that database open at the next trunk buffer's input
(runs/full10_signoff.rst), although the router had reported no violation. The round's extraction had
them in two and five RC pieces, against one each before the round. The step for nets in pieces was
added for this. Run as a timing session on full_10's database after the round, it listed
``clk_trunk_1_net clk_trunk_2_net``; on the database before the round, none.

A copy then took the wires off the two trunk nets and off ``clk_core``, the clock pad's net, whose
double-width rule had been taken off (runs/full10_signoff.rst), and ran the detailed router on the
round's database (3 threads, from their stored global routes). Its passes left 238, 121, 87, 37, 21,
19, 19 and 0 violations. The extraction of the result has all three nets in one piece and no net in
pieces, and the func timing at slow is unchanged (setup -1.118 ns, hold 0.095 ns).

The round on full_11
--------------------

full_11 has the global-route stage of ``43eb180`` and the ECO stage of ``b1de5e8``, built by
``make signoff`` (6 threads). Its routed database read setup -0.746 ns before the round, against
-1.153 ns on full_10, so the global-route changes of runs/grt_repair.rst carried through detailed
routing. The round changed 417 nets. Its first route took 14 passes and 88 minutes (3933, 985, 1006,
402, 270, 255, 255, 255, 170, 148, 13, 12, 12 and 0 violations); the passes that held at 255 had every
violation in the square x 1,050 to 1,150 um, y 500 to 600 um of the estimator, as on full_10. Sixteen
antenna nets took 27 diodes. The step for nets in pieces then ran inside a round for the first time::

   eco: 3 nets in pieces routed again: clk_trunk_0_net clk_trunk_1_net clk_trunk_2_net
   eco: round 1 setup -0.698 ns hold 0.005 ns slew misses 9 cap misses 0 antenna nets 0 drc 0 open nets 0 (140 min)
   eco: func_slow setup -0.698 ns (634 endpoints) hold 0.073 ns

The trunk nets, which carry the double-width rule, were again left in pieces by a route that reported
no violation, and came back whole from the step's own route (4 violations, then 0).

The round gained 48 ps of setup, while its sizing had reached -0.52 ns in its own view. Of the 66
cells that it sized up, legalization among held neighbours moved 38 by more than 10 um (median 12 um,
up to 108 um), and one clock delay cell by 80 um. The region is full: the estimator's bins of 50 um
held 95 to 111% of their area in cells after the clock tree (counted by cell origin), against 55 to
65% after global placement, because the cells added after placement (tie cells, repair buffers, the
clock tree's 3,090 sg13g2_buf_16 and 1,316 delay cells, the reset tree) grow the cell area by 27%.

Legalization was then tried on this round's placement with the resized cells put back on their sites:

====================================== ================== ================= ==================
Cells free to move                     Resized, median    Resized, largest  Other cells moved
====================================== ================== ================= ==================
none (the stage of ``b1de5e8``)        12 um              108 um            0
within 8 um and two rows               0                  71 um             332
within 12 um and two rows              0                  76 um             263
within 20 um and two rows              0                  17 um             377
every cell                             0                  17 um             800
====================================== ================== ================= ==================

The stage now frees the cells within 20 um and two rows of each changed cell, and their nets are
routed again with the round's. On the round above that is 1,465 nets instead of 417; a copy that ran
it on full_11 was stopped during its first route to free the machine, so its setup was not measured.
Placement now also aims at a density of 0.55 instead of 0.65, which leaves room in that region before
the clock tree (flow/place.tcl).

The process of the round above ended with an error after it had written its database, because the
stage's script was changed on disk while it ran, and OpenROAD reads the script as it goes. The
database and the figures are those of the script of ``b1de5e8``; ``make signoff`` was resumed from
the final stage in a checkout of that commit.

The round on full_12
--------------------

full_12 (placement at density 0.55, the global-route stage of ``963b987``) read setup -0.158 ns, hold
-0.415 ns, 8 slew and 8 capacitance misses and 3 antenna nets before its round. The stage of
``b03b74d`` then stopped in its clock step::

   eco: round 0 setup -0.158 ns hold -0.415 ns slew misses 8 cap misses 8 antenna nets 3 drc - open nets 0 (1 min)
   2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
   3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin
   Floating point exception

A copy with a line printed before each change showed the first delay cell of the clock step, at
the clock pin of u_core.g_decimator[5].u_sinc3.u_integrate_gate.u_cell, as the stop. On full_10
and full_11 that step only changed the size of existing delay cells, and the first cells that the
stage inserted came after repair_design, which sets up the legalizer. The stage now runs the
legalizer once with every cell held before the clock step. A copy with that change passed the step
(8 branches moved), and its legalization with free neighbours kept the 19 resized cells within
4 um of their sites (median 0) and moved 273 neighbours by a median of 4 um and up to 87 um; the
round changed 760 nets. That copy was stopped there, and the round was started again by ``make eco``
with the committed stage.

The round on full_13
--------------------

full_13 is ``make signoff`` from a clean checkout with an empty build folder. It repeated full_12
exactly through detailed routing, and its stage of ``6d34c9a`` (two rounds, twelve threads) ran::

   eco: round 0 setup -0.158 ns hold -0.415 ns slew misses 8 cap misses 8 antenna nets 3 drc - open nets 0 (1 min)
   [INFO RSZ-0035] Found 30 fanout violations.
   [INFO RSZ-0038] Inserted 66 buffers in 59 nets.
   eco: round 1, 760 nets changed, 0 of them still had wires
   eco: 1 nets in pieces routed again: clk_trunk_1_net
   eco: round 1 setup -0.632 ns hold 0.007 ns slew misses 1 cap misses 0 antenna nets 0 drc 0 open nets 0 (76 min)

Hold, capacitance and antennas were repaired and the clock step passed, but setup fell from -0.158 ns
to -0.632 ns at 311 endpoints. The worst path, in the estimator from ``sum_valid`` to
``g_theta[0].theta_value[9]``, ends in ``rebuffer17174`` (sg13g2_buf_4, 0.344 ns) and the round's
new ``fanout23219`` (sg13g2_buf_4, 0.437 ns). The 30 fanout misses that repair_design found are the
diodes of the detailed-routing stage: the route put 175 sg13g2_antennanp on 91 nets, and a session on
the routed database finds exactly 30 nets whose loads exceed the limit of 8 only with their diodes.
Sign-off counts no diode as fanout, and measured no fanout miss there. The stage now holds such nets
from repair_design (dont-touch for that command only) unless they also miss the slew or capacitance
limit. With them held, repair_design on the same database found no fanout miss. The one slew miss
left is the core pin of the ``test_mode`` pad, a driver that the long-wire step passed over; a pad
now gets its driver buffer 5 um inside the core at the nearest point, which the legalizer moved
150 um south, below the north SRAM row, in a trial on the routed database.

The route after the round's diodes (14 nets) fell from 1,464 violations to 89 in seven passes, every
one of them in the 60 x 30 um square at x 1,050 to 1,115 um, y 500 to 530 um of the estimator, and
then took up to 12 minutes a pass on the single tile there (load average 1.0 on 15 cores): 89, 89, 46, 21
and 0 about 34 minutes after the seventh pass. A route now stops after eight passes, the nets named in its violations lose
their wires, and it runs again, at most three times, before the stage fails on the violations left.
The stage of ``f8897c0`` with both changes was started on the same routed database; its figures are
in runs/runs.csv once it has ended.

Useful skew
-----------

The stage of ``f8897c0`` ran its first round on full_13 in 34 minutes (514 nets changed, 17 buffers
from repair_design with the 30 diode nets held, 10 long wires including the ``test_mode`` pad)::

   eco: round 1 setup -0.264 ns hold 0.019 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (34 min)

Slew, capacitance, hold, antennas and routing were then met. Its own view had reached -0.036 ns after
sizing; the extracted round read -0.264 ns at 41 endpoints. A timing session on the round's database
and parasitics (slow corner, func) listed the 41: 37 are ``u_core.u_estimator.scaled[*]``, and every
one of the 41 has 5.2 ns or more of setup slack on its worst path onward. The stage therefore gives
such a register a later clock: delay cells of the clock step's sizes in front of its clock pin, until
the miss is covered or its clock pin would pass the lesser of the median register plus 0.4 ns and the
earliest clock pin (an SRAM's) plus 0.55 ns. The clock step leaves registers behind these cells out of
its branch means, so that it does not undo them, and the hold step pays for their inputs' hold as for
any other change.

On the first round's database in a timing session of its own (slow corner, not routed), the step put
41 cells in front of 41 registers and took setup from -0.264 ns (41 endpoints) to -0.173 ns (29); the
limit was 3.231 ns, from the SRAM clock pin of ``u_core.u_coef_ram3`` at 2.681 ns. The same session
read the latest register clock pin, ``g_entry[5].entry_value[33]`` of the estimator, at 3.314 ns
before the step, so the skew of that database in this view is 0.632 ns, above the limit, while the
clock step of round 2 had measured its registers from 2.927 to 3.249 ns. The difference was not
traced. The step has not yet run inside the stage.

Its second round changed 95 nets. The first route fell from 1,745 violations to 4 in eight passes,
and three routes of the three nets named in those four (``_092783_`` on Metal2 against itself, two
nets on Metal4, all at x 1,116 to 1,121 um, y 545 to 570 um in the estimator) each ended on the same
four. The stage was stopped there, before it would have failed on them; its first round is kept as
a checkpoint. A stalled route now also frees the nets of every cell within 5 um of a violation (91
nets for those four, counted on the first round's database). The stage of ``861fdb7``, with that
change and the useful-skew step below, was started on full_13's routed database.

The stage of ``861fdb7`` on full_13::

   eco: 42 of 49 setup misses given a later clock, limit 3.247 ns, latest clock pin 3.265 ns
   eco: round 1 setup -0.098 ns hold 0.030 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (35 min)
   eco: 7 of 12 setup misses given a later clock, limit 3.227 ns, latest clock pin 3.247 ns
   eco: round 2 setup 0.001 ns hold 0.030 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (17 min)
   eco: func_slow setup 0.001 ns (0 endpoints) hold 0.102 ns
   eco: func_fast setup 5.778 ns (0 endpoints) hold 0.030 ns
   eco: shift_slow setup 5.537 ns (0 endpoints) hold 0.043 ns
   eco: shift_fast setup 8.179 ns (0 endpoints) hold 0.032 ns

Every route of both rounds converged within eight passes, so the stalled-route step did not act. The
clock trunk net ``clk_trunk_1_net`` was again left in pieces by the first round's route, and the step
for nets in pieces routed it whole. The margin of 1 ps on setup is the stage's own measurement; the
typical corner, which sign-off also times, is not part of it.

Steps weighed with the router left out
--------------------------------------

Copies of the stage whose route step only wrote an empty violation report were run on the rows trial's
database (3 or 4 threads, one round each). The changed nets then carry no detailed wires, so the
figures only compare the steps with one another; they are no layout's timing.

============================================== ============= ==========
Copy                                           Setup (ns)    Endpoints
============================================== ============= ==========
input (round 0, sign-off's figure)             -0.907        476
all steps, sizing capped at 60 iterations      -1.226        209
no setup sizing                                -1.748
no clock branch step                           -1.219
sizing without the cap                         -1.206        162
no repair_design and no long-wire buffers      -1.122        224
all steps and weak-driver buffers (committed)  -0.417        74
============================================== ============= ==========

Without the weak-driver buffers every copy ended worse than its input. The worst path of the copy
without repair_design ran through an sg13g2_o21ai_1 that drove 58 fF at 0.84 ns, on a net whose
extracted capacitance had grown from 24 fF; why that net's wire changed in a round that routed
nothing was not found. A first try of the committed hold step overwrote the round's snapshot with a
number, so that every net counted as changed (100,395) and lost its wires; the stage now stops a round
that would route more than 10,000 nets.

full_14: the capacitance of two SRAM outputs and a third round
----------------------------------------------------------------

Commit ``c79a07c`` made the measurement count a pin that OpenSTA's ranked limit list shows violated
when its violators' list leaves it out. On full_14 (``make signoff`` from a clean checkout at
``3567809``, detailed route equal to full_13's) round 0 therefore found 10 capacitance misses where
full_13 had found 8, and step 3 gave 12 drivers a buffer where it had given 10. The two new ones are
the SRAM data outputs ``u_core.u_coef_ram1.u_sram/A_DOUT[63]`` and
``u_core.u_capture_ram1.u_sram/A_DOUT[18]``, which in the final database drive only an sg13g2_buf_8
each (eco_wire_823284 and eco_wire_323279; the resizer appends its own count to the given name)::

   eco: round 0 setup -0.158 ns hold -0.415 ns slew misses 8 cap misses 10 antenna nets 3 drc - open nets 0 (1 min)
   eco: 12 long wires given a driver buffer
   eco: round 1 setup -0.098 ns hold 0.021 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (35 min)
   eco: 6 of 10 setup misses given a later clock, limit 3.229 ns, latest clock pin 3.249 ns
   eco: round 2 setup -0.001 ns hold 0.021 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (15 min)
   eco: stopped after 2 rounds with misses left

The one miss after round 2 was ``u_core.u_estimator.state[3]`` to ``u_core.u_estimator.scaled[20]``
at -0.001206 ns, which the sizing of round 2 had left. The sign-off command, run on that layout,
read exactly the same figure and failed slack alone among the 21 checks that finished before the run
was stopped in drc::

   FAIL  slack        38 of 39 items passed, 142 s
           fail setup/func/slow_1p08V_125C: -0.001206 ns (at least 0), u_core.u_estimator.state[3]$_DFFE_PN0P_/Q to u_core.u_estimator.scaled[20]$_DFFE_PP_/D; 1 of 20868 endpoints miss, by 0.001206 ns in all

Commit ``da39048`` made three rounds the default and added ``ECO_RESUME``. The third round was run
from round 2's database of the same build (``ECO_RESUME=2``, 21 minutes with the new measurement of
round 2). Its useful-skew step gave the register a later clock, and 6 nets were routed again. The
extraction then found both clock trunk nets ``clk_trunk_1_net`` and ``clk_trunk_3_net`` in pieces, as
on full_10, and the stage routed them again::

   eco: resumed after round 2 from build/foggia/6_3_eco_round2.odb
   eco: round 0 setup -0.001 ns hold 0.021 ns slew misses 0 cap misses 0 antenna nets 0 drc - open nets 0 (1 min)
   eco: 1 of 1 setup misses given a later clock, limit 3.230 ns, latest clock pin 3.250 ns
   eco: round 3, 6 nets changed, 0 of them still had wires
   eco: 2 nets in pieces routed again: clk_trunk_1_net clk_trunk_3_net
   eco: round 3 setup 0.001 ns hold 0.022 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (17 min)

A resumed round starts from the same database and the same measurement as the uninterrupted stage's
third round would, but the cell names that the resizer numbers differ, since its count starts again
in a new session. A stage of three rounds in one session from ``da39048`` on has not been run.

Not checked
-----------

* The router's handling of a DRT-1231 stop has never been exercised (no run met one).
* The rows-trial round ran with an earlier copy of the stage (hold from the repair session, no clock
  branch step). The committed stage was run on that database only with the router left out.
* The typical corner, which sign-off also times, is not measured by the stage.
* Recovery (the reset tree, -0.85 ns at slow on the test database at nominal capacitance) is left to
  the reset-tree stage.
* Capacitance misses on wires led round the channels need repeaters along the route. The driver buffer
  of step 3 meets the slew limit on such a wire, not the 300 fF limit.
* Legalization with free neighbours and the cap on an SRAM clock pin's lead (0.5 ns before the latest
  register) have not run in a round that was routed and measured.
