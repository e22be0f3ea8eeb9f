Clean run of release 1.1's commit (baseline of release 1.2)
===========================================================

``make signoff`` of commit ``0d46b85`` (release 1.1's sources; ``c6b4f97`` adds only records) from a clean
checkout with an empty build folder, with no resume, at the flow's pinned thread counts. The session that
started it ended during the ECO stage's first round; ``make signoff`` was then run again in the same
checkout and build folder, and the content checks of the stage targets redid only the ECO stage and
what follows it. No file of the checkout or of the stages before the ECO stage changed in between.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (this run)
     - full_14
   * - synthesis
     - 2 min
     - 76,663 logic cells (1,100,481 um2)
     - equal
   * - placement
     - 8 min
     - setup -0.85 ns, TNS -9.68 ns, hold -0.62 ns
     - equal
   * - clock tree and its repair
     - 90 min (5 and 85)
     - setup -0.44 ns, TNS -20.45 ns, hold 0.04 ns
     - equal, in 48 min
   * - global route and its repair
     - 14 min
     - setup -0.76 ns, TNS -86.05 ns, hold 0.04 ns, overflow 0
     - equal, in 6 min
   * - detailed route
     - 191 min (first route 149 min, antenna repair and second route 42 min)
     - 0 violations
     - 80 min
   * - ECO stage, three rounds in one run (12 threads)
     - 159 min (round 0 2 min, round 1 92, round 2 33, round 3 17)
     - round 0: setup -0.158 ns, hold -0.415 ns, 8 slew and 10 capacitance misses, 3 antenna nets;
       round 1: -0.098 / 0.021 ns; round 2: -0.001 / 0.021 ns; round 3: -0.001 / 0.021 ns (one
       endpoint), slew, capacitance, antennas, routing and opens met
     - rounds 1 and 2 equal; round 3, resumed in another session: 0.001 / 0.022 ns
   * - final database, GDS with seal ring and fill, hand-off views
     - about 9 min
     - GDS PASS, densities as full_14
     - equal densities
   * - sign-off command (``signoff run --record``, 12 threads)
     - 158 min (drc alone 9,474 s)
     - SIGNOFF FAIL: 28 passed, slack failed by 0.000742 ns
     - SIGNOFF PASS, 29 passed

The machine ran other layout runs beside the ECO stage and the sign-off command, so their times are long.

Verdict
-------

``signoff run signoff/foggia.toml -j 12 --record`` gave ``SIGNOFF FAIL foggia (not signed off): 28
passed; failed: slack``. Slack's one failing item is ``setup/func/slow_1p08V_125C: -0.000742 ns,
u_core.u_estimator.state[3]$_DFFE_PN0P_/Q to u_core.u_estimator.scaled[3]$_DFFE_PP_/D; 1 of 20868
endpoints miss``; the least hold is 0.020729 ns (full_14 0.021824 ns). Every other check passed, drc
included (9,474 s). The project's checks that ``make signoff`` runs afterwards had passed clock tree
(every corner) and were in the power grid check when this record was written. So the baseline does not reproduce release 1.1's SIGNOFF PASS from one run.

The sign-off command's power figure for this layout is 52.0315 mW at typical, as full_14's 52.03 mW.

Cause and fix
-------------

The ECO stage repaired setup only to zero slack and stopped at the first measurement at or above zero,
so its result lay within a picosecond of zero: full_14's two-round layout missed by 1.2 ps, its resumed
third round passed by 0.8 ps, and this run's third round in the same session missed by 0.74 ps on one
estimator register (``u_core.u_estimator.state[3]`` to ``scaled[3]``). Which side of zero a run ends
on depends on differences between sessions (the resizer numbers its cells per session, and the third
round of full_14 started from a database written and read back). From commit ``a80b1b0`` the ECO
stage repairs setup to a margin of 0.01 ns (``repair_timing -setup_margin``, and useful skew for every
endpoint under the margin) and goes on to its next round until every endpoint has it. This fix has not
yet run on a layout; it goes into the release 1.2 run. Release 1.1 itself was signed off on full_14's
database and stays as it is.
