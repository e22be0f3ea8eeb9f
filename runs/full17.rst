full_17: make signoff of release 1.2 from a clean checkout
==========================================================

full_17 is ``make signoff`` from a clean checkout of ``a2169b2`` with an empty build folder, on 8 and
12 threads as the flow scripts set them, beside the release run of full_16 (7 jobs) for its first 36
minutes. Its sources are those of full_16 (runs/full16.rst) with the ECO stage in the form that closed
full_16's sixth round (``dda5bfe``) and a default of six rounds. It took 179 minutes from synthesis
to the end of the project's checks.

Stages
------

Synthesis, placement, the clock tree and global route repeated full_16 to the printed figure:

==========================  ======================================  ==========
Stage                       Result                                  Time (min)
==========================  ======================================  ==========
synthesis                   72,546 logic cells, 1,063,780 um2       1.5
floorplan and grid          utilization 50.4%                       0.5
placement                   -0.04 ns (TNS -0.29 ns)                 5
clock tree and repair       -0.63 ns (TNS -29.83 ns) before repair  18
global route                -0.82 ns (TNS -23.50 ns), overflow 0    8
detailed route              0 violations                            41
ECO stage                   one round, clean                        27
final, GDS and views        --                                      6
sign-off command            SIGNOFF PASS, 29 passed                 67
project's checks            all pass                                6
==========================  ======================================  ==========

The ECO stage's first round, which on full_16 had run in the form of ``eb97314`` and ended at
-0.045 ns, ended clean with every step of the final form in place::

   eco: round 0 setup -0.181 ns hold -0.305 ns slew misses 2 cap misses 3 antenna nets 8 drc - open nets 0 (1 min)
   eco: clock median 3.126 ns, range 2.998 to 3.397 ns, 12 branches moved with 12 delay cell changes, 0 not shifted, 1 relocated with 1 cells
   eco: 5 of 5 setup misses given a later clock, limit 3.367 ns, latest clock pin 3.397 ns
   eco: 2 loads moved past buffer runs
   eco: 12 buffers and inverters on measured setup misses sized to 4
   eco: 38 hold endpoints given delay cells
   eco: round 1 setup 0.017 ns hold 0.018 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (25 min)
   eco: func_slow setup 0.017 ns (0 endpoints) hold 0.119 ns
   eco: shift_slow setup 3.210 ns (0 endpoints) hold 0.018 ns

Setup at 0.017 ns is above the stage's margin of 0.01 ns, so the loop ended after one round.

Sign-off
--------

::

   PASS  slack        39 of 39 items passed, 190 s
   PASS  lvs          24 of 24 items passed, 1527 s
   PASS  drc          3 of 3 items passed, 4122 s
   SIGNOFF PASS foggia: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=24.008 period_ns=10 setup_slack_ns=0.01711 hold_slack_ns=0.018453 timed_endpoints=49310

The project's checks that follow it passed::

   SCAN-FLUSH PASS
   FOUR-STATE PASS
   clk    u_pad_clk/pad    9367    2.524    3.102    0.578  u_core.u_coef_ram1.u_sram/A_CLK / u_core.u_coef_ram2.memory_enable$_SDFF_PN0_/CLK
   hclk   u_pad_hclk/pad    561    1.793    2.098    0.304  u_core.u_cmd_fifo.memory[294]$_DFF_P_/CLK / u_core.u_link_rx.nibble_count[1]$_DFFE_PN0P_/CLK
   CLOCK-TREE PASS
   PASS drop VDD: 1.27 mV, 0.106% of 1.200 V (limit 2.0%, headroom 1.894 points)
   PASS drop VSS: 1.35 mV, 0.113% of 1.200 V (limit 2.0%, headroom 1.887 points)
   POWER-GRID PASS

The least hold slack is 0.018 ns in shift at slow, at ``u_core.g_decimator[0].u_sinc3.sample``, and
the worst setup path in func at slow ends at ``u_core.g_decimator[5].u_sinc3.current[14]``, a
decimator comb register of the kind that full_16's rounds 1 to 5 left short.

Against full_16
---------------

==========================  ===============================  ===============================
Figure                      full_16 (resumed rounds)         full_17 (clean run)
==========================  ===============================  ===============================
ECO rounds                  6, in three forms of the stage   1
setup, func slow (ns)       0.096                            0.017
hold, least (ns)            0.023 (func fast)                0.018 (shift slow)
workload power (mW)         24.011                           24.008
clk insertion / skew, slow  3.076 / 0.578 ns                 3.102 / 0.578 ns
supply drop VDD / VSS       0.106% / 0.113%                  0.106% / 0.113%
sign-off                    PASS, 29                         PASS, 29
==========================  ===============================  ===============================

full_17 is the layout that ``make`` rebuilds from committed files, and it becomes release 1.2's
layout; full_16 remains a signed-off layout of the same RTL whose database no commit rebuilds. Its
margins are thinner than full_16's, since the ECO stage stops at the first clean round.

Release run
-----------

The release run ``signoff run signoff/foggia.toml --release -j 12`` was made on the same build in a
checkout of ``8c5ba68``, whose flow, constraints and RTL equal ``a2169b2``'s and whose runs/signoff.csv
holds the record of the sign-off above, in 1,713 s::

   PASS  mutants      2 of 2 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1439 s
   PASS  lvs          24 of 24 items passed, 1705 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS foggia: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives ``"release": true`` and nothing not run. As on full_16, the RTL comparison rests 9 of
its 31,757 compare points (the estimator's ``product[16]`` and eight more) on 20,000 random cycles, and
the mutant survivors are 12 and 93 (signoff/pending). ``make views-check`` passed nine of nine
(runs/handoff_views.rst), ``make reports`` gave 130 figures (runs/reports_excerpt.rst), ``make
clock-budget`` found the latest sink of full_16 (runs/clock_budget.rst), and the power breakdown summed
to 24.143 mW against 24.008 mW (+0.56%, runs/power_breakdown.rst).
